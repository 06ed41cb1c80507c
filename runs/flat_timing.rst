Flat timing of the top with its slices
======================================

``make flat-timing`` (``tests/flat_timing.tcl`` in laypnr, one corner and one mode a
session, 3 threads, about 20 s a session) on the sign-off outputs of commit a18acac: the
top's ``layout/final.v`` and ``parasitics/CORNER.spef``, and the slice's, read eight times
with ``read_spef -path`` for each copy. Constraints are the top's, clocks propagated. The
summary (``build/flat/flat_timing.rpt``)::

                            all paths            crossing      inside a slice      negative
    corner mode       setup      hold     setup      hold     setup      hold  setup   hold  verdict
    SS     func      -320.8      11.8    -124.1      79.2      33.2      28.3   1636      0  FAIL
    SS     shift     4234.0      11.8    9161.9      80.3    9319.2      28.3      0      0  pass
    FF     func        49.8      -4.0     255.6      31.4     323.1      11.2      0      8  FAIL
    FF     shift     4434.0      -4.0    9555.5      32.6    9609.1      11.2      0      8  FAIL

Paths inside the slices meet setup and hold at both corners, as in the slice's own run.
The top's own sign-off, which times each slice by its Liberty view, meets setup at SS
(``runs/signoff_top.rst``). Flat timing does not, for three reasons that it shows and the
views hide.

Clock balance. The top's tree was built against the views' insertion delay, but flat the
slices' registers come later than the top's: by 62 ps at SS (mean 606 against 544 ps) and
39 ps at FF (373 against 333 ps). The top's own registers spread over 58 ps at SS.

Channel inputs into the slices (1,636 endpoints, worst ``ch_rd_acc[5]`` to
``g_channel[5].u_slice/u_rd_in.u_skid.port_data[0]``, -320.8 ps). Inside the slice the
east read port register stands far from its pin, and the wire between them loads the pin
with 23.8 fF. The slice's view gives the pin the capacitance of its first gate, so the top
put a chain of four hold buffers in front of it, the last an HB1xp67 that drives the
hidden wire at a slew of 560 ps and a delay of 240 ps. The slice's own run drives the pin
with the SDC's BUFx4 and sees no such delay.

Outputs of the slices into the leaves (worst -124.1 ps, ``hs_rd_valid`` of slice 4 into the
collector leaf's 50 enables). The slice drives its pin through an INVxp67 over a long wire
(175 ps slew), and the top's hold buffers before the leaf registers were sized for the
views' earlier clock.

At FF, 8 host read outputs miss hold by up to 4.0 ps. Flat, the SDC's mean clock arrival
counts the slices' later registers too, so the reference of the host port budget moves
later than in the top's own run; these are the same paths that pass there.

The fixes are for the next layout and are not made here: a buffer beside each slice pin
(``buffer_ports`` in the slice's placement) and the east port registers fenced to the
strip beside the ``ch_*`` pins, so that a pin's load is one gate; views that carry each
pin's wire; and a top tree balanced to the slices' flat arrival. The miss stands in
``signoff/pending`` under ``flat-timing``.
