P0 and P1: partition width
==========================

P0 placed the partition at the planned 802 um width (10 taps, netlist of
commit 0731173's parent RTL) and tried a detailed route of it without a clock
tree, outside the flow. Global routing left 8,400 gcell edges over capacity,
almost all over the SRAM stack, and the detailed route stopped with 129,167
violations after two passes.

The cause is the macro. ``RM_IHPSG13_1P_256x64_c2_bm_bist`` covers Metal4
with its supply pins and obstructions and obstructs Metal2, so no vertical
route crosses the four-bank stack. At 802 um there is no room beside it, and
every net between the front end (south) and the bank logic (north) or the
north-edge pins detours through the bank channels. A one-SRAM test showed the
router going round the macro, never over it.

The fix in P1 was a 56-um routing channel east of the stack, which made the
partition 842.4 um wide. Global routing then had 201 edges over by one track,
the tightest at 138% at the channel entrance beside bank 3, and a trial
detailed route was clean.

======================  ==========  ==========
figure                  P0 (802)    P1 (842.4)
======================  ==========  ==========
GRT edges over          8,400       201
trial DRT violations    129,167     0
placed WNS, slow        --          +0.49 ns
======================  ==========  ==========

The top at P1 placed at -0.08 ns on a scan-enable path that only the flow's
scan-free constraints time, with the top region at 31.5% utilization at the
floorplan and 36.5% placed. The top region is held at about 420 um tall by
``u_chan0`` standing over the 400-um keep-out, while its 7,142 cells need
about 321 um at 62%. That miss is listed in signoff/pending.
