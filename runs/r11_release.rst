R11: the pin contract, release 1.6
==================================

R11 is the release run of 1.6. One clean checkout of commit 7d91fd9 ran
``SIGNOFF_RECORD=1 make signoff`` in 49 minutes (build in its own folder).
Every verdict came from this one pass. ``vdec_channel`` is SIGNOFF OPEN with
28 checks passed and only ``goals`` open (power 29.42 mW against 25.1 mW,
listed in ``signoff/pending``); ``vdec`` is SIGNOFF OPEN with 30 passed and
only ``levels`` open, which follows the partition's verdict. The project's own
checks passed, with ``check-floorplan-vdec`` (top region utilization) and
``eq-bench`` open as listed before. Excerpts: ``r11_signoff_vdec.txt``,
``r11_signoff_vdec_channel.txt``, ``r11_flat_timing.txt``,
``r11_fill_timing.txt``, ``r11_views_timing.txt``, ``r11_chip_views.txt``,
``r11_clock_spares.txt``, ``r11_ir.txt``, ``r11_eq_bench.txt``.

A first pass of R11 at commit 048f7ab stopped in ``make views``: the chip
models' check read ``scan_in[17]`` 31.8 ps off the flat layout (limit 30 ps),
and the flat run left ``scan_out[4]`` out of ``u_chan1`` at -0.212 ns. Both
came from the restored pin places meeting two weaknesses of the flow, fixed in
921dc30 and 7d91fd9 (design plan, section Pin contract): the top's flow counted
the partitions' scan ports from the top's own registers, 0.5 ns after the
partitions' ones, so it never repaired that path, and the top's own chains
had no buffer at their ``scan_in`` pins.

Pins
----

Both levels' pins come from ``constraints/pins/``, and every check holds them
there: the floorplan check passes its pin line at both levels, the abstract
check passes against the table, and ``scripts/compare_abstract_pins.py`` gives
release 1.6's abstracts equal to release 1.4's (R9's views) pin by pin::

    vdec:         signal pins: 240 in both, 0 differ; supply pins: 2 in both, 0 differ; PINS EQUAL
    vdec_channel: signal pins: 134 in both, 0 differ; supply pins: 2 in both, 0 differ; PINS EQUAL

Against release 1.5, 213 of the top's 240 signal pins and 105 of the
partition's 134 move back, by up to 77.8 um and 194.9 um (integration notes,
section Pins).

FIFO SRAM hold
--------------

The clock-tree stage put 548 delay cells on 414 of the 1,128 SRAM input pins,
and the route ECO added none. With all fill counted the four FIFO SRAMs read,
at their input pins:

=========  ===========  ===========  ===========  ===========
SRAM       hold slow    slew slow    hold fast    slew fast
=========  ===========  ===========  ===========  ===========
u_fifo0    +0.607 ns    0.293 ns     +0.217 ns    0.111 ns
u_fifo1    +0.557 ns    0.433 ns     +0.236 ns    0.157 ns
u_fifo2    +0.607 ns    0.279 ns     +0.223 ns    0.105 ns
u_fifo3    +0.624 ns    0.240 ns     +0.221 ns    0.094 ns
=========  ===========  ===========  ===========  ===========

The slew limits are 0.5952 ns (slow) and 0.38 ns (fast). The route ECO's
refusal was shown once, on a copy of R11's filled top with the ECO's code of
commit caf3bd8, cells asked at every end under 0.3 ns of hold and the distance
cut to 1 um: it added 297 delay cells, placed them 3.4 to 36.5 um (median
10.3 um) from their loads, and refused each, for example::

    eco: refused eco_hold9592, legalized 10.0 um from its load u_hub.cross_wdata[4]$_DFF_P_/SCD, more than 1.0 um

At the set distance of 40 um none of them would have been refused. One cell of
the clock-tree stage's SRAM repair stands 45.1 um from its load; the
refusal covers only the route ECO's cells, so nothing flagged it.

Against release 1.5
-------------------

=======================================  =====================  =====================
figure                                   release 1.5 (R10)      release 1.6 (R11)
=======================================  =====================  =====================
partition power at the workload          29.19 mW (goal 25.1)   29.42 mW (goal 25.1)
  clock network / flops                  7.71 / 17.60 mW        7.95 / 17.59 mW
vdec power                               130.15 mW              130.75 mW
partition setup / hold                   +0.542 / +0.115 ns     +0.597 / +0.105 ns
top setup / hold                         +0.145 / +0.121 ns     +0.462 / +0.134 ns
flat setup / hold, hand-off extraction   +0.072 / +0.049 ns     +0.435 / +0.120 ns
least port budget margin                 0.125 ns (cfg_rdata)   0.145 ns (pix_data)
partition clock latency / skew           1.460 / 0.138 ns       1.598 / 0.159 ns
partition port skew (sign-off)           0.076 ns               0.089 ns
top clock latency / skew                 2.858 / 0.210 ns       2.853 / 0.226 ns
top port skew (sign-off)                 0.062 ns               0.063 ns
clock slew at typical, partition / top   68.3 / 64.8 ps         64.7 / 70.7 ps
flat insertion delay, slow               3.189 ns               3.200 ns
flat port register skew, slow            0.403 .. 0.484 ns      0.283 .. 0.366 ns
partition / top clock tree cells         762 / 686              767 / 676
static drop, partition / top             0.108 / 0.099%         0.112 / 0.154%
top drop fed at the strap ends           0.616%                 0.621%
chip-context scan group, func slow       -0.008 ns              +0.552 ns
coverage, partition lines / branches     98.6 / 96.1%           98.6 / 96.1%
coverage, top lines / branches           98.7 / 96.5%           98.7 / 96.5%
mutants, partition all / control         90 / 100%              90 / 100%
mutants, top all / control               93.3 / 85%             93.3 / 85%
line cycles (throughput)                 4,480                  4,480
DRC, LVS, density                        clean, clean, pass     clean, clean, pass
=======================================  =====================  =====================

The top gains 0.32 ns of setup, because its flow now repairs the ports that
end or start in a partition as flat timing counts them; the flat run gains the
same. The partition's tree came out 0.14 ns longer at the restored pin
places, its power 0.23 mW higher, nearly all of it clock power (7.95 against
7.71 mW); that was not traced further. The top's drop rose to 0.154% on a
grid that is R10's shape for shape; its worst node lies just west of
``u_fifo1``, where the rows in front of the SRAM pins now carry the delay
cells, which is the likely cause but was not traced. The chip models read
every group within 30 ps of the flat layout (largest 25.2 ps, ``scan_in[19]``)
and ``make model-timing`` within 0.005 ns, now that its flat run counts from
the view run's register.

Continuous integration
----------------------

The CI script ran on a clean clone of commit 7d91fd9 with an empty HOME:
12 passed, 2 open (``check-floorplan-vdec``, ``eq-bench``), 0 failed, 856 s.
