E2: the equalizer by tap count and with noise
=============================================

The design plan gave the equalizer's figures in percent, worked out for the
delivered 8 taps, and its swing at 1 and 2 LSBs from runs on a clean input.
The requirements accept ``EQ_TAPS`` from 4 to 16, and the input may carry
noise. Runs made on release 1.8 outside the project's benches found the
figures short on both counts: with 8 taps and 2 codes of noise the top's DC
gain departed by up to 1.88% at 1 LSB and 2.72% at 2 LSBs behind two cables
(1.45% and 2.21% clean), and with 16 taps at 2 LSBs and noise of 1 to 4 codes
the partition's taps moved by up to 4.7% from frame to frame, with the seam
gain of the first line after a vertical blanking off by up to 6.1%. The
design plan, section Equalizer, gives those runs' setups and figures.

Reading the benches for the same question showed that their DC gain bound,
which the plan called one move, is ten steps of ``s`` (``10 * s / 4096``).
That is one move at 10 taps. At the delivered 8 taps a move is eight steps,
0.20, 0.39, 0.78 and 1.56% at 1, 2, 4 and 8 LSBs, and the bound is 1.25
moves. The benches are sign-off's and stay as they are.

The runs
--------

E2 repeats the partition bench's equalizer runs at other tap counts and with
noise. ``make eq-taps`` patches a copy of the bench
(``tests/eq_taps/bench.patch``) in two places: the tap count comes from a
define, and uniform noise of up to a given number of codes either way is
added to every ADC sample after the cable. It then runs ``test=eq_step`` at
every step, clean and with 2 codes of noise, and ``test=eq_sweep`` clean, at
4, 6, 8, 10, 12, 14 and 16 taps and seeds 1 to 4, which is 252 runs, and
tables the worst figure of the seeds for each (``e2_eq_taps.txt``, written
by ``scripts/eq_taps_table.py``). The table shows the figures against the
benches' bounds and does not judge them. Twelve runs side by side took about
four minutes.

At 8 taps on a clean input, seed 1 gives the figures of R13's ``make
eq-bench`` exactly (0.25 and 0.48% at 1 LSB, 1.03 and 1.00% at 2 LSBs), so
the patch changes nothing else.

Results
-------

Largest DC gain departure in moves of each tap count, at 1 and 2 LSBs, and
the bounds missed beside the DC gain::

    taps  clean     noise 2   missed
    4     0.6, 3.1  7.3, 3.4  clean: 8-LSB sweep seam 2.23%, height 5.00
    6     1.2, 3.3  5.8, 3.4  noise: 8 LSBs seam 2.83%, height 6.20
    8     3.2, 2.9  4.4, 4.3  noise: 8 LSBs seam 2.80%, height 6.05
    10    2.2, 2.2  4.1, 2.9  clean: sweep; noise: tags at 2, 4, 8 LSBs (4.95)
    12    1.4, 1.6  4.4, 5.0  clean: sweep; noise: tags at 2, 4, 8 LSBs (9.38)
    14    0.8, 3.6  4.9, 4.1  clean: 2 LSBs tags 5.00, seam 2.31%; sweep seam 5.38%
    16    3.4, 4.1  3.9, 3.9  clean: 2 LSBs tags 6.00, seam 3.27%; sweep seam 4.89%

* No count of moves holds across tap counts. On a clean input the swing at
  1 LSB runs from 0.6 to 3.4 moves and at 2 LSBs from 1.6 to 4.1.
* Noise of 2 codes widens it at 1 LSB at every tap count, to 3.9 to 7.3
  moves, and at 2 LSBs at every tap count but 16.
* At the delivered 8 taps the line tags stay within their bound in every
  run, 3.68 codes at most with noise. With noise the 8-LSB runs miss the seam
  gain and sync height bounds.
* At 14 and 16 taps the reset step of 2 LSBs misses the line tags on a clean
  input, and the sweep's first frame at 8 LSBs misses the seam gain and sync
  height at every tap count but 6 and 8.
* The sweep's DC gain reads 0.00% at 4 taps, 32 reads alike. That was not
  traced.

What changed
------------

Only documents and one comment. The design plan, section Equalizer, defines
a move as ``EQ_TAPS`` steps, gives percentages for 8 taps, and carries the
table above with the runs outside the benches. Section Functional ECO 1 gives
the benches' bound as ten steps. Section Known weaknesses, the README and the
integration notes list the equalizer as accepted at 8 taps on a clean input
only, with the misses above. The equalizer's RTL comment that gave the swing
at 1 and 2 LSBs as within 2% now says that nothing bounds it. Synthesis of the
partition from the changed RTL writes a netlist byte for byte equal to R13's.

Not run
-------

* Odd tap counts, noise other than 2 codes, and the sweep with noise.
* The top bench at any tap count but 8, or with noise.
* The position of half A's grid, which the benches do not read. Its shift on
  the first line after a vertical blanking comes from the runs outside the
  benches only.
* Synthesis, layout and timing at any tap count but 8.
