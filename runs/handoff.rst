Hand-off folders
================

``make kit handoff`` (4 threads) on a clean clone of commit d30a9df with an empty build
folder, 18 minutes: both levels from synthesis to GDS, the top's views, the kit, both
levels' ECO and their views, and the four hand-off folders of ``doc/integration.rst``.
The final DEF of each level, before and after the ECO, is the same file, byte for byte,
as that of the clean clone's ``make signoff`` at commit 6a0e55e and of the ECO run of
``runs/kit_eco.rst``; the GDS files differ only as their writer's time stamps do.
Below, each folder's manifest as ``flow/handoff/manifest.py`` wrote it, without the
source column; every SHA-256 is cut to its first 16 digits.

``build/handoff/vpf_slice/pre_eco``
-----------------------------------

============ ==================== ================ =========== =========================
Kind         File                 SHA-256          Bytes       Written by
============ ==================== ================ =========== =========================
gds          vpf_slice.gds        36ff927192b2db16  47,520,290 gds-slice
netlist      vpf_slice.v          73d7746c42ad5f05   3,677,793 final-slice
lef          vpf_slice.lef        2feb3102d5952023     140,825 views-slice
liberty_SS   vpf_slice_SS.lib     3af041bbe7d92e43   1,131,685 views-slice
spef_SS      vpf_slice_SS.spef    e38e5d2e68b91ce3  42,642,567 views-slice
liberty_TT   vpf_slice_TT.lib     2746d813d686aba8   1,138,756 views-slice
spef_TT      vpf_slice_TT.spef    15ab3ae287936bcc  42,642,613 views-slice
liberty_FF   vpf_slice_FF.lib     575b19791189c3c1   1,114,671 views-slice
spef_FF      vpf_slice_FF.spef    cf36eb2606eaa494  42,642,607 views-slice
sdc_func     vpf_slice.func.sdc   4affc3b22458de1d       4,014 committed
sdc_shift    vpf_slice.shift.sdc  11fccea35699b020       2,031 committed
pin_order    pin_order.txt        87cfe3ac6faa5d54       1,050 committed
============ ==================== ================ =========== =========================

``build/handoff/vpf_slice/post_eco``
------------------------------------

============ ==================== ================ =========== =========================
Kind         File                 SHA-256          Bytes       Written by
============ ==================== ================ =========== =========================
gds          vpf_slice.gds        b4eb99dec34e4856  48,942,556 kit-eco-gds-slice
netlist      vpf_slice.v          32c944d57d213840   4,052,556 kit-eco-fill-slice
lef          vpf_slice.lef        2feb3102d5952023     140,825 kit-eco-views-slice
liberty_SS   vpf_slice_SS.lib     2e5d572012a38c77   1,123,428 kit-eco-views-slice
spef_SS      vpf_slice_SS.spef    a89e83a646224d8a  45,924,745 kit-eco-views-slice
liberty_TT   vpf_slice_TT.lib     ad8d3841edfe7ecd   1,136,213 kit-eco-views-slice
spef_TT      vpf_slice_TT.spef    d4a60d36fbbce549  45,924,792 kit-eco-views-slice
liberty_FF   vpf_slice_FF.lib     1b5dbb449ed3226d   1,107,122 kit-eco-views-slice
spef_FF      vpf_slice_FF.spef    72c43d675a8e3d93  45,924,789 kit-eco-views-slice
sdc_func     vpf_slice.func.sdc   4affc3b22458de1d       4,014 committed
sdc_shift    vpf_slice.shift.sdc  11fccea35699b020       2,031 committed
pin_order    pin_order.txt        87cfe3ac6faa5d54       1,050 committed
============ ==================== ================ =========== =========================

``build/handoff/vpf_top/pre_eco``
---------------------------------

============ ==================== ================ =========== =========================
Kind         File                 SHA-256          Bytes       Written by
============ ==================== ================ =========== =========================
gds          vpf_top.gds          b0f9e082287ed2fb 198,638,818 gds-top
netlist      vpf_top.v            4ff17a156c65bfe4   7,308,724 final-top
lef          vpf_top.lef          03a7b65403836a8a     971,947 views-top
liberty_SS   vpf_top_SS.lib       0f450142c5aabdee   4,948,386 views-top
spef_SS      vpf_top_SS.spef      a05767456b58fa9c 126,890,328 views-top
liberty_TT   vpf_top_TT.lib       a4fcc7895c032bf2   4,955,046 views-top
spef_TT      vpf_top_TT.spef      c6ca5c5ccc85c3e2 126,890,325 views-top
liberty_FF   vpf_top_FF.lib       526744b72cc66589   4,879,415 views-top
spef_FF      vpf_top_FF.spef      734941e1737e6717 126,890,477 views-top
sdc_func     vpf_top.func.sdc     b9f91453eb845595       6,141 committed
sdc_shift    vpf_top.shift.sdc    6e4e6a1d9b5301ab       4,129 committed
pin_order    pin_order.txt        59ed8086f95f6f70       4,030 committed
============ ==================== ================ =========== =========================

``build/handoff/vpf_top/post_eco``
----------------------------------

============ ==================== ================ =========== =========================
Kind         File                 SHA-256          Bytes       Written by
============ ==================== ================ =========== =========================
gds          vpf_top.gds          114949829389402f 204,767,544 kit-eco-gds-top
netlist      vpf_top.v            ba4db2d20b50cd88   7,581,378 kit-eco-fill-top
lef          vpf_top.lef          03a7b65403836a8a     971,947 kit-eco-views-top
liberty_SS   vpf_top_SS.lib       52525037944f521b   4,950,154 kit-eco-views-top
spef_SS      vpf_top_SS.spef      27afdf77eee601e9 132,755,962 kit-eco-views-top
liberty_TT   vpf_top_TT.lib       9d995c1f8afd1cd5   4,958,853 kit-eco-views-top
spef_TT      vpf_top_TT.spef      bd4f36a6b5382d2b 132,755,962 kit-eco-views-top
liberty_FF   vpf_top_FF.lib       d12c46aa2feca0a2   4,882,212 kit-eco-views-top
spef_FF      vpf_top_FF.spef      49ad27c757974c27 132,756,145 kit-eco-views-top
sdc_func     vpf_top.func.sdc     b9f91453eb845595       6,141 committed
sdc_shift    vpf_top.shift.sdc    6e4e6a1d9b5301ab       4,129 committed
pin_order    pin_order.txt        59ed8086f95f6f70       4,030 committed
============ ==================== ================ =========== =========================
