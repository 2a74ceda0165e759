R3: the rebudget from the flat run
==================================

R3 moved the partition port budgets once, from the flat run of the R2 layouts,
closed the partition again with the new budget table, rebuilt the top against
the new partition views and repeated the flat run. The RTL is the frozen one
(e89c2a8).

What the flat run of R2 showed
------------------------------

The flat run (``make flat-timing CHECK_STAGE=final``, here on the sign-off's
extraction of both R2 layouts) now also measures the time that the top takes
on every partition port in each context, counted as the budget counts it:
from the mean clock arrival at that instance's port registers to the first
cell pin inside it for an input, and from the last cell pin inside it to the
tightest endpoint beyond it for an output. Every flat slack was positive, but
the budget did not close ``u_chan0`` and ``u_chan1``. Their ``cfg`` and
``bist`` buses run from the hub and the BIST controller at the east end across
most of the die, and the top took up to 4.14 ns of the 3.3 ns budget::

    port         dir      budget  u_chan0  u_chan1  u_chan2  u_chan3   margin
    cfg_wdata    input      3.30    3.943    3.265    2.408    1.492   -0.643
    cfg_ack      output     3.30    3.966    3.235    2.071    1.992   -0.666
    cfg_rdata    output     3.30    4.138    3.051    1.731    1.462   -0.838
    bist_addr    input      3.30    3.985    3.602    2.241    1.797   -0.685
    rst_n        input      3.30    1.456    1.975    2.022    2.128    1.172

The flat run passed only because the partition beat its budget on those
ports. ``rst_n``, on the other hand, left the top 1.17 ns spare while it
carried the partition's worst path (+0.088 ns, a recovery check).

The rebudget
------------

Each port's share is the worst of the four contexts with about 0.2 ns to
spare: 4.2 ns on the ``cfg`` and ``bist`` inputs, 4.4 ns on ``cfg_ack`` and
``cfg_rdata``, and 2.5 ns on ``rst_n``. ``pix``, ``adc_data`` and the ``bist``
outputs keep theirs. The table is ``constraints/budget.tcl``; the plan's
section Port budgets and the partition's sign-off configuration carry the same
figures.

The partition then closed at +0.316 ns setup but only +0.003 ns hold at the
fast corner, on ``cfg_addr[1]`` into ``u_regs.request_addr[1]``: the tighter
budget pulls the request registers to the pins, and the short wires read 0.1
ns worse in extraction than on the global routes. The partition's hold margin
went from 0.10 to 0.15 ns.

Synthesis reads the budget table too, so the partition netlist changed a
little (25,243 cells against 25,269), and the floorplan, which derives the
height from the cell area, drew the partition one row shorter (1,462.86 um)
and the die 3.78 um lower. The outline is fixed at RTL freeze, so the
partition's floorplan now keeps the frozen height of 1,466.64 um and stops if
the cells would need more than two rows away from it.

The top, repaired as in R2, met timing alone but in the flat run held
``out_ready`` 3 ps short at the fast corner. Flat timing counts the top's port
budgets from a mean clock arrival that takes in the ADC registers inside the
partitions. Three tries on the top followed:

* hold margin 0.3 ns and setup margin 0.6 ns on the routes: the top missed
  setup by 0.73 ns;
* hold margin 0.3 ns and setup margin 0.3 ns: +0.29 ns on the shorter
  partition, but -1.47 ns on the frozen one, on ``u_fifo3``'s BIST compare,
  whose nets came out at up to 2.7 ns of slew. One hold repair of that run
  inserted 1,203 buffers; the cause was not traced further;
* hold margin 0.2 ns, setup margin 0.3 ns, and, in layout only, ``out_ready``
  repaired for hold against a change 0.15 ns before the reference. This one
  was kept.

The setup margin of 0.3 ns stays because the global routes read the
millimetre buses to ``u_chan0`` about 0.4 ns faster than extraction does.

Results
-------

Sign-off timing alone (``signoff run --only timing``) on the kept layouts:
partition +0.146 ns setup and +0.081 ns hold, top +0.402 and +0.081 ns.

Worst slack in ns by instance and port group, flat, before (R2 layouts, first
budget) and after (R3 layouts, rebudgeted), setup at the slow and hold at the
fast corner, in functional mode:

========  ========  ============  ===========  ===========  ==========
instance  group     setup before  setup after  hold before  hold after
========  ========  ============  ===========  ===========  ==========
u_chan0   internal  +0.288        +0.141       +0.074       +0.112
u_chan0   adc       +2.347        +2.179       +0.189       +0.185
u_chan0   pix       +3.185        +3.117       +0.486       +0.408
u_chan0   cfg       +0.461        +0.599       +1.084       +0.859
u_chan0   bist      +1.202        +1.346       +0.496       +0.744
u_chan0   rst       +1.805        +0.789       +0.770       +1.046
u_chan0   scan      +0.721        +1.204       +0.084       +0.216
u_chan1   internal  +0.288        +0.141       +0.074       +0.112
u_chan1   adc       +2.357        +2.176       +0.217       +0.201
u_chan1   pix       +3.612        +4.008       +0.511       +0.417
u_chan1   cfg       +1.488        +1.793       +0.799       +0.553
u_chan1   bist      +1.402        +1.704       +0.544       +0.594
u_chan1   rst       +1.260        +1.184       +0.933       +0.865
u_chan1   scan      +0.313        +0.984       +0.311       +0.354
u_chan2   internal  +0.278        +0.141       +0.074       +0.112
u_chan2   adc       +2.364        +2.178       +0.219       +0.200
u_chan2   pix       +3.086        +3.593       +0.582       +0.473
u_chan2   cfg       +2.600        +2.472       +0.558       +0.378
u_chan2   bist      +3.043        +2.904       +0.604       +0.359
u_chan2   rst       +1.207        +1.337       +0.959       +0.833
u_chan2   scan      +0.684        +1.234       +0.274       +0.232
u_chan3   internal  +0.288        +0.141       +0.074       +0.112
u_chan3   adc       +2.408        +2.213       +0.193       +0.199
u_chan3   pix       +3.507        +3.976       +0.551       +0.388
u_chan3   cfg       +2.874        +2.254       +0.465       +0.248
u_chan3   bist      +3.359        +2.934       +0.500       +0.213
u_chan3   rst       +1.095        +1.169       +0.989       +0.888
u_chan3   scan      +0.699        +0.750       +0.267       +0.226
top       internal  +0.640        +0.487       +0.137       +0.145
top       out_      +1.032        +0.065       +0.107       +0.006
top       reg_      +17.769       +17.665      +0.173       +0.156
top       reset     +0.907        +2.055       --           --
top       scan      +0.313        +0.750       +0.084       +0.105
========  ========  ============  ===========  ===========  ==========

After the rebudget every port fits its share in every context; the least
margin is 0.20 ns, on ``u_chan0``'s ``cfg_rdata`` (4.20 ns of 4.4)::

    port         dir      budget  u_chan0  u_chan1  u_chan2  u_chan3   margin
    cfg_addr     input      4.20    3.833    2.483    1.866    0.809    0.367
    cfg_rdata    output     4.40    4.199    3.330    2.362    2.612    0.201
    bist_addr    input      4.20    3.894    3.653    1.949    0.778    0.306
    rst_n        input      2.50    1.922    1.461    1.372    1.520    0.578
    adc_data     input      3.20    2.634    2.612    2.604    2.603    0.566

Insertion delay is 3.37 ns (limit 5.1) and the port register skew 0.53 to
0.64 ns (limit 0.8). The flat check passes. The thinnest figures are the top's
``out_`` group, +0.065 ns setup and +0.006 ns hold at the fast corner: the
delay that layout put on ``out_ready`` for hold comes out of its setup.

The flow does not hold the top to the budget. The top is repaired through the
partition's timing view, which shows the partition's real delays rather than
its budget, so an overrun shows only in the flat run. One earlier top of this
run took 5.13 ns on ``u_chan0``'s ``cfg_ack``, whose tightest endpoint is the
enable of the hub's read-data clock gate, clocked about 0.6 ns before the port
registers.

Whole sign-off
--------------

``SIGNOFF_RECORD=1 make signoff`` was run on a clean clone of commit 38d5897.
It rebuilt both levels from the RTL to GDS (the layouts came out as above,
since every stage runs with a fixed thread count), ran the whole sign-off of
each level with ``--record``, which wrote ``runs/signoff.csv``, and then the
four-state, scan shift and flat timing checks, which all passed. The flow
took under ten minutes and the two sign-off runs about an hour.

==========================  ======================  ======================
figure                      partition               top
==========================  ======================  ======================
verdict                     SIGNOFF OPEN            SIGNOFF OPEN
checks passed               27                      29
open                        mutants (23 of 30)      levels
setup, slow                 +0.146 ns               +0.402 ns
hold, worst corner          +0.081 ns               +0.081 ns
clock latency (mean), skew  1.83 ns, 0.257 ns       2.60 ns, 0.420 ns
port register skew          0.164 ns                0.351 ns
static IR drop              0.098%                  0.107%
power, workload             31.4 mW                 138.0 mW
DRC, LVS                    clean                   clean
coverage, lines, branches   98.4%, 96.1%            98.6%, 96.4%
mutants, all and control    77%, 85%                87%, 75%
==========================  ======================  ======================

The excerpts are ``r3_signoff_vdec_channel.txt`` and ``r3_signoff_vdec.txt``.
The partition's mutant survivors and their reasons are in ``signoff/pending``.
