Top sign-off, third whole run
=============================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

The top of commit 824ab61, with its slices of commit c115783: a buffer beside every pin,
the host registers fenced by the west pins, the spine stages fenced at last, each slice's
clock pin balanced to the slice's register arrival, eight-row via stacks to M8 straps of
0.83 um, and ``rst_n`` budgeted to the slices' pins. ``make signoff-top`` with ``-j 7``, 80
minutes::

    SIGNOFF FAIL vpf_top (not signed off): 27 passed; failed: levels; open: slack;
    not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed with "no run of its own has judged this GDS" for the slice. The slice's
whole run (SIGNOFF PASS) started three minutes after this one, on the slice GDS as make
left it from the same final DEF; why the two differ was not looked into. A top run started
after the slice's is the next step; none was made here. Coverage
is 100% of lines and 99.7% of branches, mutants 30 of 30 and 20 of 20.

==================================== ========================= ==============================
Figure                               a18acac                   824ab61
==================================== ========================= ==============================
Setup slack, func, SS                -3.7 ps (13 host inputs)  -7.7 ps (4 inputs), -5.3 ps
                                                               (3 scan outputs)
Hold slack, FF                       met                       +10.5 ps
Static drop, VDD / VSS               2.22% / 1.42%             0.42% / 0.52% (limit 2.25%)
DRC                                  6,746 markers (M6.W.2,    pass: no marker of a judged rule in 615
                                     V7.M7.EN.1)               of 3,072 windows
Crossings                            open (reset into slices)  pass
Electrical                           pass                      pass
Cells placed, without fill           59,072                    53,692
==================================== ========================= ==============================

Setup misses at SS on two classes of endpoint, each a few ps:

- ``ch_wr_ready[1]`` into slice 1 (-7.7 ps) and host write inputs into ``u_host_wr``: the
  port budgets count from the mean arrival at the registers, the capturing registers are
  clocked before it, and each input carries a hold buffer for its minimum delay of 0 ps.
- Scan outputs of slices 4 and others (-5.3 ps), bounded by one period in the functional
  mode: the slice's clock to ``scan_out`` and 141 um of wire across the spine to the
  west edge.

The flow's own timer read -4.5 ps after routing, with a setup margin of 10 ps that its
repair did not reach. The layout of commit a8726af, whose M8 straps stood 0.57 um apart,
missed the top's setup by 4.3 ps and met flat timing; its straps broke M8.S.8 (long M8
straps must stand 1 um apart, 831 markers in the windows read), and the straps of this
commit stand 1 um apart with eight rows of cuts to each stack.

The drop fell from 2.69% (commit 664f46e's seven-row stacks on 1.6 um straps) and 2.22%
(a18acac's full-width stacks, which broke M6.W.2) to 0.42% with the denser straps. Added to
the slice's 0.40%, each rail stays under 1% of the 3%.
