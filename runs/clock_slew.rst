Clock-path slew on sign-off's extraction
========================================

Layouts: the slice, the top and their kit-update ECO layouts, rebuilt from the committed
files of commit 4bf0681 on an empty build folder (``make gds-slice views-slice kit``,
``make gds-top views-top``, then ``make kit-eco-slice kit-eco-views-slice`` and
``make kit-eco-top kit-eco-views-top``, 6 and 8 threads). No flow file changed after
commit abf6ae4, so these are the top's layout of e9fb5aa and its ECO layout of abf6ae4.
The measurements below are those of commit d6791b8, which changes only how the project's
own clock measurement extracts its parasitics. No layout was changed.

Every SDC sets ``set_max_transition -clock_path 71 [get_clocks clk]`` (and the same on
``pclk`` at the top): 10% of ``clk``'s 714 ps period.

Sign-off's electrical check
---------------------------

``signoff run signoff/vpf_top.toml --only electrical`` and the same for
``signoff/vpf_top_eco.toml`` (signoff 1.6d, 4 jobs each, each in a folder of its own):
PASS, 13 of 13 items, at each of the six mode and corner pairs. Its slew items compare
every pin with the SDC's data limit of 320 ps (``slew/func/SS``: "0 pins over; worst
load_slew19450/A 0.1853 ns (at most 0.32)") and do not judge the clock-path limit, so this
check does not show the misses below.

The project's measurement, before and after d6791b8
---------------------------------------------------

``make measure-top`` and ``make measure-eco-top`` read the slew at every pin of each
clock's network against the SDC's clock-path limit. Up to commit 4bf0681 they timed on
laypnr's extraction of the routed database; from d6791b8 on openroad's extraction of the
final DEF with the kit's via resistance (the setRC.tcl beside the rules), as sign-off
extracts a layout. Worst clock-path slew, SS, both modes:

===================  ===================  =====================  ============
Layout               laypnr's parasitics  openroad's parasitics  pins over 71
===================  ===================  =====================  ============
slice                58.1 ps              57.0 ps                0
slice after the ECO  60.7 ps              59.1 ps                0
top                  67.3 ps              72.3 ps                2
top after the ECO    69.8 ps              78.1 ps                4
===================  ===================  =====================  ============

At FF the worst pins read 35.4 ps (slice), 38.2 ps (slice after the ECO), 62.4 ps (top)
and 69.0 ps (top after the ECO), all under the limit. Timing the top in the measurement's
session with the SS parasitics that sign-off's own run wrote gave the same 72.3 ps at the
same two pins.

Pins over the limit at SS in either layout, in both modes:

==========================================================  =======  =================
Pin                                                         top      top after the ECO
==========================================================  =======  =================
``clkbuf_2_1_0_clock_tap_g_channel_0_u_slice_local_clk/A``  72.3 ps  78.1 ps
``clkbuf_2_0_0_clock_tap_g_channel_0_u_slice_local_clk/A``  72.3 ps  78.1 ps
``clock_trunk_s_2/A``                                       34.1 ps  71.9 ps
``clock_tap_apb_out_1/A``                                   55.1 ps  71.4 ps
==========================================================  =======  =================

Why the flow did not see them
-----------------------------

The flow judges clock slew on laypnr's parasitics: the tree builder on its estimate, and
the route and ECO stages (``flow/eco/clock_slew.tcl`` among them) on laypnr's extraction.
On the net ``clknet_0_clock_tap_g_channel_0_u_slice_local_clk``, laypnr's extraction gave
72 resistors of at most 50 ohms and 27.1 fF; openroad's gave 31 resistors, one of them
1,200 ohms, and 28.1 fF. The totals are close, but timed on openroad's the two far pins
read 5 ps more at SS before the ECO and 8 ps more after it.

The net is the first level of the local tree below the tap of slice 0 (``g_channel_0``).
Its driver, ``clkbuf_0_clock_tap_g_channel_0_u_slice_local_clk`` (BUFx12), stands at
(115.4, 807.6) um and drives five loads on 203 um of wire: three near y = 888 um, 81 um
north, and the two buffers above at (112, 697) um, 110 um south, each the head of a chain
of single-load buffers down to one leaf buffer. The tree builder placed the driver between
the tap's registers around y = 845 to 911 um and the two leaf buffers' loads near
y = 697 um.

After the ECO, ``clock_trunk_s_2`` is over because the ECO's clock-slew stage moved the
trunk buffer that drives it, ``clock_trunk_s_1``, 20 um north toward its own driver (its
input read 72.2 ps on laypnr's extraction of the kit's wires): the wire from
``clock_trunk_s_1`` to ``clock_trunk_s_2`` grew from 84.1 to 110.1 um. The wire into
``clock_tap_apb_out_1`` (104.8 um, from ``clock_tap_apb_lead``) is the same in both
layouts; its slew rose by 16.3 ps with the ECO, and the cause was not looked into.

A trial in the timer alone
--------------------------

With the wires unchanged, a larger driver in place of the BUFx12 gave the two far pins
70.4 ps (BUFx12f), 65.6 ps (BUFx16f) and 62.7 ps (BUFx24) at SS on the top's parasitics,
and 76.2, 71.0 and 67.8 ps on the ECO layout's (``replace_cell`` in the measurement's session; no placement or routing). A larger
driver alone so leaves 3 ps or less of margin after the ECO; the wire of 110 um to the two
far buffers is the larger part.

A trial layout, not committed
-----------------------------

The top was laid out again from its clock stage in a separate build, with one step added
after the tree builder: each tree buffer whose net's pins span more than 150 um (width
plus height of their box) becomes a BUFx24. Three did: the first-level buffers of slice
0's and slice 7's local trees and one of the host tap's. Before the ECO the worst clock
pin read 67.8 ps at SS (59.1 ps at FF), under the limit, and the flow's ECO stage timed
+10.5 ps setup and +7.7 ps hold. The kit update's ECO on that layout then read a register
clock pin, ``u_host_wr.port_ctx[2]$_DFF_P_/CLK``, at 85.9 ps and two buffers at 71.8 and
71.6 ps, and its repair ended at -38.8 ps of setup at SS in the flow's timer. The trial
is not a fix: the kit update's layout must be judged on the same extraction before any
change to the top lands.

Not done
--------

No layout was changed, so the four items stay open as known issues (README, Known issues).
Mending them needs the top laid out again from its clock stage: the tree below each tap
judged on openroad's extraction with via resistance, the far branch of slice 0's tree
driven from a buffer of its own nearer its registers, and the ECO's clock-slew stage timed
on the same extraction; then the whole sign-off of the top and of its ECO layout, about
100 and 60 minutes on this machine.
