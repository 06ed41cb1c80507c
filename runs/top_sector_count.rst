Top laid out again for the per-channel beat count
=================================================

Every setup and hold slack and every power figure in this record is an estimate. It rests on
the SRAM's only timing view, which is at typical conditions and whose delays the
constraints derate by 10% (late x1.10, early x0.90) at every corner.

The fault
---------

The top found a sector's boundary from ``host_wr_last``: each beat that left the host
write unit set its channel's sector flag to the inverse of its last bit, and a beat opened
a page (took the rotation entry that was looked up for it) only with the flag clear and
``host_wr_first`` set. After a sector without last, the flag stayed set, so the next page
on that channel took the previous page's parity slot. The slice counts its own 512 words,
so its sector ended where it should and only the parity slot was wrong. The top bench's
``test=errors`` ends with that case (channel 2: page 8 in context 2 with a sector that has
no last, then page 7 in context 1). On the RTL of commit aa3cd56 it fails::

    BENCH FAIL: 20823.453 ns, cycle 29165: MISMATCH channel 2 write word
        seen     ctx 1 slot 7 off 0 parity 0 crc_err 0 data 9113d5ebc30f8ba9
        expected ctx 1 slot 8 off 0 parity 0 crc_err 0 data 9113d5ebc30f8ba9

Commit 1e54ece counts each channel's beats at the top (an 8-bit count and a registered
"next beat starts a sector" flag per channel), so a page opens on a channel's beat that
follows a whole number of sectors and has ``host_wr_first`` set; last is only checked, by
the slice. All 12 runs of the top bench pass on Verilator and on the four-state simulator.
The slice is not touched: its RTL, netlist and layout are those of commit 04b55c2.

The layouts
-----------

The top was built again from synthesis by the flow of commit 1e54ece, on the slice views
of the same build, and the kit ECO was run on it. Synthesis gives 36,715 cells (36,130
before): 56 more flip-flops and their incrementers and selects.

The ECO's own corner report, and ``make measure-eco-top``, then read the trunk's first
southern buffer, ``clock_trunk_s_1``, at 73.4 ps of input slew at SS on the kit's wires,
against the SDCs' 71 ps (67.3 ps before the ECO). It stands 80 um south of the branch
point, and the route to it jogs between M5, M6 and M7 around the spine's via stacks: the
clock stage's estimate read 46.3 ps. The tree's structure is that of 2f44d9f, whose worst
clock pin read 54.2 ps, so the jogs of this route are the cause. Commit 0c861ea adds a
stage to the kit ECO (``flow/eco/clock_slew.tcl``): a clock buffer whose input the timer's
slew check reports over its limit on the kit's extraction moves a quarter of the way
toward its driver, and its nets are routed again. ``clock_trunk_s_1`` moved 20 um north,
and the worst clock pin after the ECO is 69.5 ps (a slice tap's tree; the trunk's northern
branch 68.3 ps). The slice has no such pin, and its ECO layout came out the same byte for
byte.

====================================== ===================== =====================
Figure (SS unless named)               2f44d9f               1e54ece, ECO 0c861ea
====================================== ===================== =====================
Top synthesis cells                    36,130                36,715
Top cells placed, without fill         55,695                57,695
Sign-off slack, setup / hold           +5.2 / +6.6 ps        +2.0 / +2.4 ps
Power at TT (workload)                 831.4 mW              831.3 mW
Static drop, VDD / VSS                 2.214 / 2.102%        2.214 / 2.102%
Clock-path slew, worst, SS / FF        54.2 / 47.3 ps        67.3 / 60.0 ps
Worst pair across pins, SS / FF        21.8 / 19.7 ps        19.7 / 18.3 ps
Flat setup SS / hold FF, worst         -1.9 / +3.7 ps        -6.2 / +2.4 ps
SLVT, top / whole block                12.55 / 12.34%        13.61 / 12.56%
Hold buffers at the top                5,206                 6,463
After the ECO: sign-off slack          +14.0 / +6.8 ps       +3.7 / +7.0 ps
After the ECO: clock-path slew SS / FF 57.8 / 53.5 ps        69.5 / 62.2 ps
After the ECO: flat setup / hold       +5.9 / +4.6 ps        -6.0 / +7.8 ps
After the ECO: worst pair              26.9 / 20.1 ps        24.7 / 21.9 ps
====================================== ===================== =====================

The top's sign-off (``signoff run signoff/vpf_top.toml -j 8 --record``, 135 minutes beside
the slice's two runs and the CI dry run)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS vpf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's runs on the same build, ``signoff run signoff/vpf_slice.toml -j 6`` and
``signoff/vpf_slice_eco.toml -j 4``, gave SIGNOFF PASS with 29 and 30 checks, the record
check among them, with the figures of its record (setup +5.7 ps, hold +5.6 ps).

The top after the ECO (``signoff run signoff/vpf_top_eco.toml -j 8 --record``, 150
minutes beside flat timing, the hand-off and the CI dry run), on the ECO layout of commit
0c861ea::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS vpf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +3.7 ps at SS, hold +7.0 ps at FF, drop 2.237% on VDD and 2.124% on
VSS (2.237% and 2.124% at 2f44d9f), 842.8 mW, port registers within 21.4 ps of their
mean. The first ECO layout, without the move, was not signed off; the ECO's own corner
report listed its 73.4 ps pin as a slew violation.

Flat timing
-----------

Flat timing of the top with its slices misses setup by 6.2 ps at SS on 14 host inputs,
where the layouts of 2f44d9f missed by 1.9 ps on 3::

     -6.2  host_wr_valid          u_host_wr.ready$_SDFF_PP0_/D
     -5.6  host_rd_ready          u_collector.port_entry[17]$_DFFE_PP_/D
     -3.1  host_wr_crc[10]        u_host_wr.port_crc[10]$_DFF_P_/D
     -3.1  host_wr_page[2]        u_host_wr.port_page[2]$_DFF_P_/D
     -2.9  host_wr_data[34]       u_host_wr.port_data[34]$_DFF_P_/D

The cause is the one listed before. An input's budget counts from a reference register,
which flat timing takes at the mean arrival over every register (here a register of slice
1 at 651.0 ps), while the host port registers hang on the host tap's tree at 555.6 ps; the
top's own sign-off takes the top's mean, 602 ps, and passes. The worst path also passes two
hold buffers (79 ps) put in for the inputs' hold at FF. Every other class of path is met,
and hold is met at every corner (+2.4 ps at FF, top to top). After the ECO flat timing
misses setup by 6.0 ps at SS on 2 ends (``host_rd_ready`` into the collector's
``skid_full[1]`` and ``skid_full[0]``), where the layouts of 2f44d9f met it at +5.9 ps, by
the same cause: the reference register stands at 670.9 ps and the capturing register at
562.8 ps. Flat clocks pass before and after the ECO (worst pair 19.7 and 24.7 ps at SS,
bound 30).

What was not run
----------------

The release run (a clean-clone ``make signoff SIGNOFF_FLAGS=--release``) was not run on
these layouts, so every figure here comes from one working build with its steps run by
hand, one whole sign-off at a time. The hand-off folders were written again and timed by
``make handoff-sta``
(all four folders): 78 of 96 figures agree with sign-off within 1 ps, every one of the
functional mode to 0.001 ps; 18 shift-mode hold figures differ by up to 5.6 ps (top after
the ECO, FF, inputs), from the clock gates' ``when`` conditions, as before.

The clock-path slew figures of this record were measured on laypnr's extraction. On
openroad's extraction with the kit's via resistance, as sign-off extracts, the top of
e9fb5aa reads 72.3 ps and its ECO layout of abf6ae4 78.1 ps at SS, over the 71 ps limit
(``runs/clock_slew.rst``).
