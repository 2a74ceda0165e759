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
went from 0.10 to 0.15 ns, after which it closed at +0.038 ns setup (on
``cfg_rdata[17]`` against its 4.4 ns budget) and +0.039 ns hold.

The top, repaired as in R2, met timing alone (+0.029 ns) but in the flat run
held ``out_ready`` at -0.003 ns at the fast corner. Flat timing counts the
top's port budgets from a mean clock arrival that now takes in the ADC
registers inside the partitions. The top's hold margin went from 0.2 to 0.3
ns and its setup margin on the routes from 0.05 to 0.3 ns, since the global
routes read the millimetre buses to ``u_chan0`` about 0.4 ns faster than
extraction does. A setup margin of 0.6 ns was tried as well and left the top
at -0.73 ns, so it was dropped.

Results
-------

Worst slack in ns by instance and port group, flat, before (R2 layouts, first
budget) and after (R3 layouts, rebudgeted), setup at the slow and hold at the
fast corner, in functional mode:

========  ========  ============  ===========  ===========  ==========
instance  group     setup before  setup after  hold before  hold after
========  ========  ============  ===========  ===========  ==========
u_chan0   internal  +0.288        +0.211       +0.074       +0.110
u_chan0   adc       +2.347        +1.575       +0.189       +0.299
u_chan0   pix       +3.185        +2.286       +0.486       +0.461
u_chan0   cfg       +0.461        +0.304       +1.084       +0.626
u_chan0   bist      +1.202        +1.553       +0.496       +0.650
u_chan0   rst       +1.805        +1.998       +0.770       +0.636
u_chan0   scan      +0.721        +1.265       +0.084       +0.309
u_chan1   internal  +0.288        +0.211       +0.074       +0.110
u_chan1   adc       +2.357        +1.678       +0.217       +0.312
u_chan1   pix       +3.612        +3.627       +0.511       +0.415
u_chan1   cfg       +1.488        +1.353       +0.799       +0.494
u_chan1   bist      +1.402        +2.268       +0.544       +0.390
u_chan1   rst       +1.260        +1.557       +0.933       +0.771
u_chan1   scan      +0.313        +1.256       +0.311       +0.316
u_chan2   internal  +0.278        +0.211       +0.074       +0.110
u_chan2   adc       +2.364        +1.602       +0.219       +0.309
u_chan2   pix       +3.086        +2.974       +0.582       +0.447
u_chan2   cfg       +2.600        +2.356       +0.558       +0.321
u_chan2   bist      +3.043        +2.706       +0.604       +0.322
u_chan2   rst       +1.207        +1.339       +0.959       +0.839
u_chan2   scan      +0.684        +1.004       +0.274       +0.319
u_chan3   internal  +0.288        +0.211       +0.074       +0.110
u_chan3   adc       +2.408        +1.583       +0.193       +0.315
u_chan3   pix       +3.507        +3.597       +0.551       +0.397
u_chan3   cfg       +2.874        +2.325       +0.465       +0.200
u_chan3   bist      +3.359        +2.810       +0.500       +0.207
u_chan3   rst       +1.095        +1.347       +0.989       +0.841
u_chan3   scan      +0.699        +1.001       +0.267       +0.331
========  ========  ============  ===========  ===========  ==========

The top's own groups went from +0.313 to +0.277 ns setup (``out_``) and from
+0.084 to +0.095 ns hold. Insertion delay is 3.29 ns (limit 5.1) and the port
register skew 0.52 to 0.62 ns (limit 0.8).

What is still missed
--------------------

After the rebudget, ``cfg``, ``bist`` and ``rst_n`` fit their shares in every
context but two ports of ``u_chan0`` and the ADC inputs:

* ``cfg_ack`` takes 5.13 ns against 4.4 (3.97 in R2). Its tightest endpoint is
  the enable of the hub's read-data clock gate, which is clocked about 0.6 ns
  before the port registers; the rebuilt top's route to it is slower too.
  ``cfg_rdata`` takes 4.42 ns against 4.4.
* ``adc_data`` takes 3.25 ns against 3.2 in ``u_chan0``, and 3.21 and 3.20 in
  ``u_chan2`` and ``u_chan3``: the larger hold margin of the top put delay
  cells on the ADC inputs.

The flat slack of those paths is positive, so the decoder meets timing flat.
But in ``u_chan0``'s context the partition has to beat its ``cfg`` output
budget. The top's flow is timed through the partition's timing view, which
shows the partition's real delays rather than its budget, so the top's repair
does not see these overruns. The flat check lists them as misses, and they
stay in ``signoff/pending``. Budget-aware repair of the top, or a second
rebudget, would be the next step; the specification asks for one rebudget, so a second was
not made.

Not run here: the whole sign-off of the R3 layouts, which follows in its own
record.
