Flensburg-VDEC design review
============================

The design plan was reviewed before any design work, against the decoder's
requirements and nothing else. Three separate passes each looked for one kind
of failure, the first in ordinary operation, the second at limits, errors and
mode changes, and the third in the budgets (area and pin counts against the
floorplan, timing across the partition boundary and the corners, clock and
power). Each pass worked concrete cases through the plan step by step and kept
only the faults it could show with a failing case. The budgets were recomputed
from the plan's figures and the SRAM's LEF. A second reading of the corrected
plan found six more cases, entered as SR-1 .. SR-6. Nothing was simulated or
run at review time.

Four more cases came up after RTL freeze, one from a partition bench run that
was kept out of the sign-off list and three from the partition's mutant draw in
sign-off. They are entered as RF-1 .. RF-4, and the first changed the RTL of
``line_assembly``.

The plan and the interface specification were corrected as the table says.
Each row names the bench run (by its ``+test=`` name) or the physical check
that shows the case handled. A later change to the architecture is reviewed
the same way, and its findings are added here.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - serious
     - A 64-bit FIFO word holds four pixels and no marker bit. If
       ``out_ready`` stays low long enough to fill a FIFO in mid-line, words
       700 .. 959 of that line are lost. A read side that counts words then
       puts ``out_eol`` inside the next line, and every later line, with its
       ``out_sof``, stays shifted by the lost count.
     - Each FIFO keeps a queue of line records beside its SRAM. Every line on
       the stream is exactly 960 words, lost words are replaced by fill words,
       ``out_eol`` stays on word 959, and the sticky ``OVERFLOW`` flag and the
       ``LOST_WORDS`` counter record the loss.
     - ``test=stall``, which holds ``out_ready`` low past the FIFO depth in
       mid-line and checks the framing of that line and the following ones
   * - DR-2
     - serious
     - BIST is started while video runs. ``line_assembly`` then accesses a
       bank in the cycle before or after ``A_BIST_EN`` changes, which the
       SRAM's datasheet forbids, and after the session the banks and FIFOs
       send March patterns out as valid lines.
     - A group is tested only while its video path is disabled, and a start
       otherwise sets ``REFUSED``. The collar holds ``A_MEN`` and
       ``A_BIST_MEN`` low for one cycle around each change of ``A_BIST_EN``,
       ``A_BIST_CLK`` is tied to ``A_CLK``, and line assembly and FIFOs
       restart empty after a session.
     - ``test=bist``, with a start with video enabled that must be refused
       and a check of the first line after the session. The partition bench's
       ``test=bist`` issues BIST operations in every cycle around both
       changes of ``bist_mode``, and a monitor bound to every bank macro
       checks the guard cycles at its pins. A collar without the guard passed
       the old benches and now fails that run at the first rise of
       ``A_BIST_EN``
   * - DR-3
     - serious
     - A short ``rrst_n`` pulse arrives while the video side waits for
       ``cfg_ack``. The ``rclk`` side takes a write in its first cycle after
       the reset and accepts the acknowledge of the earlier read as the
       write's, so the write is lost. After ``vrst_n`` alone, with the
       acknowledge already raised, read data can come back torn and a write
       can be carried out twice.
     - Each request carries a sequence bit that its acknowledge returns. The
       crossing's data-holding registers have no reset, requests are held
       unacknowledged while ``vrst_n`` is asserted, and the interface
       specification, section Resets, states what each reset alone does to an
       access in flight.
     - ``test=rreset`` and ``test=vreset``, each with its reset alone in
       mid-traffic and an access in the first cycle after the reset ends.
       Since ``vrst_n`` reaches the register side through a synchronizer,
       ``test=vreset`` expects an acknowledge on one of the first two
       ``rclk`` edges after ``vrst_n`` is asserted to carry the outcome from
       before the reset, as the interface specification states. The
       extra bench ``vdec_reset_tb`` sweeps ``vrst_n`` across ``rclk`` around
       a waiting access and stops ``rclk`` around a reset, and ``make
       check-reset-reach`` finds no ``rclk`` register that the assertion of
       ``vrst_n`` reaches between edges
   * - DR-4
     - serious
     - Reset ends, or lock returns, during a half A. The first half under lock
       is then half B of a line, which line assembly joins to stale or
       uninitialized contents of banks 0 and 1 and sends as a valid line.
     - A line is output only if its half A was written whole while the line
       lock held. Reset and loss of lock clear that condition, so the first
       line after either is dropped and counted.
     - ``test=vreset`` (reset released in mid-line) and ``test=lock`` (lock
       lost in mid-line), both checking that no joined line is sent
   * - DR-5
     - serious
     - The seam blend needs bank 1 (half A) and bank 2 (half B) in the same
       cycles, but a strict rule of one bank pair written while the other is
       read gives bank 2 to the pair being written.
     - Banks are scheduled one by one. Bank 2 is complete at about
       ``n = 1,285`` of the B interval, long before the read reaches pixel
       1,912 at about ``n = 2,150``, so the seam reads banks 1 and 2 together.
       The overlap sums are taken while the halves are written.
     - ``test=workload`` and ``test=seam``, comparing the line across the
       seam with the reference model, and an assertion in every run that no
       bank is read and written in one cycle
   * - DR-6
     - serious
     - ``u_chan1`` .. ``u_chan3`` stood on the die's south edge, so their
       south-edge ``vclk``, ``rst_n`` and ADC pins could only be reached from
       under a partition, which blocks every top signal layer, and the ADC
       port buffers had no room.
     - The partitions are raised 30 um, and the south strip under them
       carries the ``vclk`` trunk, ``rst_n`` and the ADC port buffers.
     - Top-level global and detailed route with no unrouted net, and the
       floorplan check script
   * - DR-7
     - serious
     - The die width is fixed by four 784.48-um SRAMs side by side. At a
       realistic 22 to 24 um2 per cell after scan, clock tree and repair, the
       partition grows to about 1,760 .. 1,870 um and the die to
       7.34 .. 7.72 mm2, over the cap of 7.0 mm2.
     - ``EQ_TAPS`` is set at trial synthesis by the rule in the design plan,
       section Sizing, probably to about 10. The area cap binds before the
       cell estimate.
     - Trial synthesis and outline derivation in the plan, section Sizing
   * - DR-8
     - minor
     - ``line_cycles`` as first defined fails a correct design at
       12.5 frame/s (5,376 cycles a line) or when taken across frame blanking
       (4,667).
     - The workload runs at 15 frame/s and takes the mean over the active
       lines of one frame. 12.5 frame/s and frame blanking have runs of their
       own.
     - ``test=workload`` with the throughput goal, and ``test=rate``
   * - DR-9
     - minor
     - The FIFO fill time of 1,190 cycles assumed a channel's average output
       rate. At an unpaced peak of one pixel per cycle it is 1,024 cycles.
     - Line assembly paces its read at 7 pixels in every 8 cycles, which sets
       the stall allowance at about 1,170 cycles.
     - ``test=stall`` at the stated stall
   * - DR-10
     - minor
     - Counted over all the top area that the partitions and the keep-out
       leave, the top's cells reach only about 30% utilization.
     - Pocket, south strip and channels are blocked for placement except the
       clock entry, the reset synchronizers and the port buffers. The top's
       utilization is taken over the top region and the strip above
       ``u_chan0``.
     - Utilization check at each level
   * - DR-11
     - minor
     - The scan pins on the west edge above the PLL had only a 10-um gap
       beside ``u_chan0``.
     - The scan pins are on the north edge, west of the output stream.
     - Floorplan check script (pin placement)
   * - SR-1
     - serious
     - Lock is lost while half B is written. The read, which started at the
       end of half A, then runs into data of another line or stops short, so
       the stream gets a joined or a short line.
     - Once a line's read has started it always sends 3,840 pixels. Half-B
       pixels written while the lock held are counted, and every pixel at or
       beyond that count is sent as fill. Disabling the channel takes effect
       at the end of the line.
     - ``test=lock``
   * - SR-2
     - serious
     - A one-bit sequence tag cannot reject an acknowledge from before a
       reset, because the first request after the reset may carry the same
       tag as the abandoned one.
     - After either reset the crossing's control returns to idle on both
       sides. An access that had already started finishes, and no new request
       is taken across until it has finished and both sides report idle. The
       sequence bit is kept as well.
     - ``test=rreset`` and ``test=vreset``
   * - SR-3
     - serious
     - The line record counts the lost words but not where they were lost.
       Fill then goes to the end of the line, and the words stored after a
       loss are sent in the wrong places.
     - After the first lost word the rest of the line is discarded and sent
       as fill from that word on. A line that finds the record queue full is
       dropped whole and counted, and a frame start it carried moves to the
       next line kept.
     - ``test=stall``
   * - SR-4
     - serious
     - The port budgets leave out clock insertion delay. With the decoder's
       port registers clocked several nanoseconds after the ADCs and the
       packetizer, output setup and ADC hold fail.
     - Port budgets are counted from the mean arrival of ``vclk`` at the port
       registers, as sign-off measures them. The chip's clock tree must
       deliver the ADC and packetizer clocks aligned with that arrival, which
       the integration notes give with the measured insertion delay. The flat
       timing run checks the port paths in every context.
     - Sign-off timing of both levels, and the flat timing run
   * - SR-5
     - serious
     - The means of the overlap alone cannot set both gain and offset for
       half B, because one pair of means is matched by any gain with a
       suitable offset.
     - The gain comes from the ratio of the sync heights measured in each
       half, and the offset from the overlap means.
     - ``test=seam``, with half B at gain 0.9 and, separately, at offset -10,
       checked away from the seam
   * - SR-6
     - minor
     - The stall allowance of 1,170 cycles holds only from empty FIFOs. A
       second stall soon after the first finds them part full and loses
       words.
     - The interface specification states the recovery rule, by which a
       stall of ``S`` cycles needs about ``7 S`` ready cycles before the full
       allowance is back.
     - ``test=stall``, with repeated stalls
   * - FP-1
     - serious
     - The frozen die is 3,588.00 x 1,924.02 um, which is 1.86:1, against
       the landscape rectangle of about 3:2 that the specification fixes,
       and neither a check nor an open item said so. The top region is at
       34.1% placed against 62%, and only one floorplan had been tried.
     - The floorplan check holds the ratio to 1.35 .. 1.65 and fails on the
       frozen die. No arrangement of the frozen partition reaches 3:2 within
       7.0 mm2, and the only one that plans 62% at the top misses setup and
       widens the die to 2.3:1 (the design plan, section Floorplan, Aspect
       ratio and top utilization). Both misses stay in ``tb/pending``
       with their figures.
     - Floorplan check script, seen failing on the frozen die and passing
       on a 3:2 stand-in; runs F1a .. F1e
   * - L-1
     - serious
     - The top was laid out against the partition's timing model, which
       gives the partition's real delays. Wherever the partition beats its
       budget, the top's repair could spend the difference, and only the flat
       run showed it. One R3 top took 5.13 ns of 4.4 on ``u_chan0``'s
       ``cfg_ack``.
     - The top's layout reads budget views of the partition, whose port arcs
       give the top exactly its share of the budget table, counted from the
       mean clock arrival at the partition's port registers. Sign-off still
       reads the real views. See the design plan, section Port budgets.
     - Flat timing run of R4, in which every port of every instance fits its
       budget
   * - L-2
     - minor
     - A hold margin of 0.3 ns at the top is more than the hold slack of two
       registers wired straight together, about 0.1 to 0.25 ns at the fast
       corner. Repair then pads every scan hop and short register pair: one
       repair on the global routes of R3 added 1,223 hold cells although no
       endpoint missed hold, and left nets of ``u_fifo3`` with up to 2.7 ns
       of slew.
     - The top keeps a hold margin of 0.2 ns, repairs hold on the global
       routes only, and its hold repair may spend setup slack only down to
       0.1 ns.
     - R4 run record, trace of the hold cells of R3's discarded run
   * - L-3
     - serious
     - The top's hold repair on the global routes reads the top region's
       clock leaves about 0.34 ns later behind a partition's clock pin than
       extraction does, so it pads paths that the routed top does not need.
       With the partition rebuilt after the RTL changes, 0.63 ns of such cells
       sat at the D pin of ``u_hub.chan_rdata[18]``, which every channel's
       return shares, and ``u_chan0``'s ``cfg_rdata`` took 4.62 ns of its
       4.4 ns in the flat run, with four pins over the slew limit.
     - An ECO stage on the routed database takes hold cells off the paths
       under a setup target on the extracted wires, where the hold slack
       allows, repairs slew and routes the touched nets again. The estimate
       itself is not mended.
     - R4 run record, section Closure after the RTL changes; flat timing run
       of R4-u
   * - LF-1
     - serious
     - Two pulses that pass for horizontal syncs come one line period apart
       in active video, and the real sync between them is lost. The second
       pulse passes the one-period check, so its video sets the blanking
       level and the clamp. In ``test=resync`` on the earlier separator they
       reached 477 codes and 748 ADC codes on channel 0, against 0 and 256.
       No later sync rises before ``n`` = 72, so the levels are never taken
       again, lock does not return and the channel sends no more lines. The
       video after the pulses also trained the equalizer, whose taps then
       summed to 11% less on channel 0 and 12% more on channel 1.
     - The separator drops its levels after 16,384 samples without an
       update. It declares a missing sync, takes the lowest sample of the
       next line period as the tip (or the reset levels where that period
       holds no sync), and lets the next horizontal sync set clamp and levels
       without the period check. Lock returns within 18 line intervals of the
       last update (design plan, section Sync separator). The equalizer
       trains only when the blanking interval's sync and the training sync
       both came on time.
     - ``test=resync``, at 15 and 12.5 frame/s, and with a signal loss
       longer than the separator's wait
   * - LF-2
     - minor
     - Mutant 29 of the partition's draw takes the reset off ``u_sync.run``,
       the count of samples below the slice, and every run of both benches
       passes with it.
     - None is possible, because the mutant is equivalent under the design's
       reset. Every reader of ``run`` is gated by the slicer output ``low``.
       While ``rst_n`` is low, ``equalized`` is held at 0 and the slice at
       -112, so ``low`` is 0, and the first clock edge in or after any reset
       loads ``run`` with 0, as the reset would. A stale or unknown value is
       therefore never read, also for a reset shorter than a clock period or
       one that comes in a sync tip.
     - None. It is to be listed as equivalent with the mutant check.

   * - RF-1
     - serious
     - Half B of a line is lost and the next line's half A comes in its place,
       as noise on the cable can cause. Line assembly writes the new half A
       into banks 0 and 1 while it still reads them for the line before, and
       reads and writes bank 0 in one cycle. The macro then writes through at
       the read address, so that line's pixels from about 248 on are wrong
       and the new half A lands at wrong addresses. With the collision
       removed, the new line still waits for the read to end, meanwhile the
       next half A overwrites it, and it is sent joined to the next half B.
     - The plan, section Line assembly, now states what a half A after a half
       A does. The line being read is finished with fill from pixel 1,928. A
       half A that begins while that read still needs banks 0 and 1 is not
       written, and is dropped and counted, because the next half A would
       overwrite it before its read could start. The half A after it starts a
       line as usual. The RTL of ``line_assembly`` was changed to match.
     - ``test=early_a`` of the partition bench, now in the sign-off list, and
       the bank pin monitor of every partition bench run
   * - RF-2
     - minor
     - A bank read enable held on (``bank_ren`` stuck at 1) or a half-B read
       on every pixel instead of every word adds SRAM reads that no pixel
       uses, so no bench saw them. The plan gave the bank schedule only in
       approximate figures.
     - The plan gives the read of every word exactly, nine cycles before its
       first pixel leaves, and which pins may be high. A monitor on the pins
       of each bank macro holds every access to it.
     - Every partition bench run
   * - RF-3
     - minor
     - The mutant that removes the reset of ``tag7`` in line assembly
       survives. Synthesis splits ``tag7`` into its fields, and the drawn
       register is its ``eol`` bit alone. That bit reaches ``pix_eol`` only
       together with ``tag9.valid``, which keeps its reset, so no input shows
       the mutant. A lost reset of the whole tag, or of its ``valid`` bit,
       shows only after a reset pulse that holds no rising clock edge,
       because during a longer reset the register takes the cleared value of
       the stage before. The reset synchronizer of the top never makes such a
       pulse, but the partition's ``rst_n`` is asynchronous.
     - No RTL change. The mutant stays a survivor with this reason.
     - ``test=replay`` and ``test=replay_slow``, with two resets shorter than
       a cycle in mid-line
   * - RF-4
     - minor
     - The mutant that removes the reset of ``u_adc.sample`` survives every
       run. During a reset that spans clock edges it loads the cleared pin
       register less the reset blanking level, -256, where the design holds
       0, so after the release the slicer sees one more sample below the
       slice. When ``rst_n`` ends with 30 tip samples of a sync pulse to come,
       the design sees 31 and confirms no sync, while the mutant sees 32,
       sets ``STATUS.SYNC`` and passes a false edge to the line lock. The plan
       said neither what the first sample after a reset is nor when
       ``STATUS.SYNC`` rises, so no run could expect the outcome.
     - No RTL change. The plan, section Sync separator, now states the first
       clamped sample after a reset, that the rest of a pulse is a sync only
       if it gives 32 samples below the slice, and when ``STATUS.SYNC`` rises
       and falls.
     - ``test=tip_reset`` of the partition bench, in the sign-off list. The
       mutant applied by hand fails it at the release with 30 tip samples
       left, and so does sign-off's mutant 5 on its mutated netlist

   * - CH-1
     - serious
     - With ``+seed=4``, ``test=rate`` fails on channel 0's chroma (Cb 81
       against 90) in the line whose half A starts 11 intervals after the
       enable, at +200 ppm and 12.5 frame/s. The plan gave the carrier loop no
       acquisition time, and the bench judged chroma 10 intervals after an
       enable. In that run the lock holds from the fifth interval, two
       quarter turns follow, and the line's burst is only the second fine
       correction, with the frequency at -97 of the 432 units it settles to.
       The gain, steered from a sine sum shrunk by a 28-degree phase error,
       also rose to 1.18 for the rest of the frame, where it settles at 1.06
       later. At seeds 1 to 8 the
       same cause failed four of the 88 runs (rate 4 and 7, lock 7, workload
       7).
     - The plan's section Demodulation and scaling now derives the loop's response and states
       that chroma is acquired by the tenth burst under lock, within 2
       degrees and 1% in gain. The reference model's loop needs at most 8
       bursts at 200 ppm. The bench judges chroma from the half A whose burst
       is the tenth after the lock's five intervals, and judges luma and
       framing before that. The RTL meets the figure unchanged.
     - ``make bench-seeds``, all eleven runs at seeds 1 to 8, 88 of 88 pass,
       also in CI. With the frequency step cut to 1/16,384 (a loop four times
       slower) it fails four runs (stall 1 and 5, bist 5 and 7) on chroma
       means off by 5.1 to 5.5 codes
   * - CH-2
     - minor
     - The saturation check of ``test=exact`` took the chroma gain from a seam
       field only 40 codes off grey in each component after scaling. Rounding
       those to whole codes moves the measured gain by up to 1.25%, which is
       1.45 codes of the 116-code unclipped part, so at ``+seed=3`` the design
       read -2.73 against the tolerance of 3.0 and the clip-level mutant only
       3.15.
     - The seam field of the saturation pattern is now Cb = Cr = 150, 88 codes
       off grey after scaling, which bounds that error to 0.66 codes. Channel
       0 sends eight lines a frame, so that the check sees four lines after
       acquisition. At seeds 1 to 8 the design's worst reading is -1.78
       (seed 3, with a steady carrier offset of 1.5 degrees that is not traced
       further), and the saturation mutant (limit 767 for 1,023) fails at
       every seed, by at least 4.0 codes in some field.
     - ``test=exact`` at seeds 1 to 8, and the clip-level mutant applied by
       hand in a copy of the RTL
   * - CH-3
     - open
     - The partition mutant on bit 5 of the chroma low-pass sum, stuck at 0,
       moves Cr by 1/8 code before rounding and survives every run.
     - The plan now gives the chroma arithmetic in full. No run can expect Cb
       and Cr to the code, since they follow from the exact carrier and
       resampler phase of every pixel and so from the loops' whole history.
       The mutant applied by hand still passes all eleven runs at seeds 1
       to 8. It is listed in the plan's Known weaknesses.
     - none
   * - CH-4
     - minor
     - The top's mutant 5, bit 12 of the burst sine sum stuck at 1 at the
       input of its negation in ``u_chan0``, takes 4,096 off the sine
       magnitude when the sum lies between -8,192 and -4,096. A quarter turn
       then replaces a half turn for errors of 204 to 225 degrees. Only
       ``test=vreset`` catches it, through the identical channels, and only
       at seeds 1, 3, 4 and 8 of 1 to 8. The run's first carrier step of -150
       degrees came at most four bursts after the reset, and its nominal
       landing at 210 degrees lies only 6 degrees inside that band, so the
       loop's residual error at that point decided.
     - The quarter-turn step (+130 degrees) now comes first, and the
       half-turn step, now -145 degrees, comes in the frame's second line,
       after five more bursts. It lands at 215 degrees, 10 degrees from either
       edge of the band.
     - ``test=vreset``: the mutant fails at each of seeds 1 to 16 and the
       design passes at each

LF-1, LF-2 and CH-1 .. CH-4 were found after freeze, by probes outside the listed
runs and by the mutant draws.

Derivative outline
------------------

Release 1.0 misses the specification's aspect ratio and the top's
utilization, and the design plan, section Derivative outline, gives the
partition a new shape for them. That plan was reviewed in the same way, by
reading it against the requirements, the plan and release 1.0's scripts and
run records. The first pass took two rows of two landscape partitions around
a central pocket, and its findings DV-1 .. DV-4 led to a row of four narrower
partitions with turned banks. The second pass reviewed that plan and found
DV-5 .. DV-9, and DV-4 holds for it as well. Each row names the stage, check
or run of the project that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DV-1
     - high
     - Pocket plan. Four turned FIFO SRAMs in a pocket of 585 um leave 49
       to 70 um beside them, and the SRAMs block Metal1 to Metal4 under
       them. At least 458 wires must cross that band: the ``cfg`` and
       ``bist`` buses of two partitions, scan, and 4 x 64 bits of FIFO read
       data.
     - The pocket plan is dropped. A pocket wide enough for two facing pairs
       of turned SRAMs with 100-um channels is about 690 um, and with the
       column under it the top region is about 1.0 mm2 and 36% full.
     - The plan's derivation of the rejected arrangement (design plan,
       section Derivative outline, Rejected arrangement)
   * - DV-2
     - high
     - Pocket plan. The register port (85 pins with ``rclk`` and ``rrst_n``)
       reaches the hub only through a 20-um channel between the two rows,
       with about 64 usable horizontal tracks on Metal3 and Metal5, and
       ``u_chan3``'s ADC bus needs the same channel.
     - The pocket plan is dropped.
     - As DV-1
   * - DV-3
     - medium
     - Pocket plan. ``u_chan2`` stands in the upper row, and its ADC bus runs
       1.45 to 2.08 mm from the south edge, 3.23 to 3.54 ns with the 2.4 ns
       outside the decoder, against the 3.2-ns budget of ``adc_data``.
     - The pocket plan is dropped. In the row of four every partition stands
       over its own ADC pins.
     - As DV-1
   * - DV-4
     - low
     - Pocket plan and release 1.0. The top's FIFO SRAMs are joined to the
       grid by Metal5 straps, which is power on a layer that the
       specification gives to the top's signals.
     - The top reaches the SRAMs' supply pins from TopMetal2 by via stacks
       and has no Metal5 straps, so no deviation is listed. Release 1.0's
       README row for the layers is corrected to name its Metal5 straps.
     - The power stage's stripe count (run record DV4), and the top's
       grid and IR checks at sign-off (R6)
   * - DV-5
     - high
     - Turned banks. The read-register placement knew only R0 and MX banks
       and put all 256 read registers into two rows above the stack, up to
       about 1.3 mm from their ``A_DOUT`` pins. Release 1.0 keeps them within
       20 um, because after the 5.2-ns clock-to-output the read leaves only
       about 1.4 ns.
     - For R90 and MXR90 banks, each read register is placed in the row at
       its own pin's height, right past the halo on the channel side, and
       held there through timing-driven placement.
     - The placement stage's line ``pin to register .. um at most``, and
       sign-off timing
   * - DV-6
     - medium
     - The top's FIFO cluster, centred on the narrower die, lies about 58 um
       over ``u_chan0``.
     - The cluster and the output stream pins are centred over ``u_chan1``
       .. ``u_chan3``.
     - Route check of the top (overlaps), and the cluster rule of the
       floorplan check
   * - DV-7
     - medium
     - A first outline of 772 x 1,666 um lay off the site and row grid, and
       with 90-um pair channels its rows fell short of the floorplan stage's
       window. The stage's own outline then needed 1,306,600 um2, over the
       locked 1,286,200 um2.
     - The outline is 771.84 x 1,663.20 um (1,283,723 um2) on the grid, with
       release 1.0's 98.28-um pair channels and a corridor of 90.24 um, halo
       included. Its rows give 786,731 um2 to the cells, 57.2% at the
       floorplan against the planned 56.3%, within the 1.5 points either
       way that a frozen outline allows.
     - The partition's floorplan stage, which stops when the cells fill the
       frozen outline's rows more than 1.5 points off the plan, and the
       outline goal in sign-off
   * - DV-8
     - medium
     - Turned banks. VDD! covers only the 38.8 um next to the pin edge, so
       TopMetal1 straps at one pitch miss the VDD! strips of two banks, and
       Metal5 straps, being horizontal, would run along the strips instead
       of across them.
     - Each bank gets TopMetal1 straps of its own over its VDD! and
       VDDARRAY! strips and two for VSS!, placed from its pin shapes and
       joined to the strips by via stacks from Metal4. The partition has no
       Metal5 straps.
     - The power stage's strip check, which prints ``strips reached`` for
       each bank and supply pin and stops on a strip without a via.
       ``check_power_grid`` and the static IR map at placement. Sign-off's
       power grid and IR checks
   * - DV-9
     - low
     - Turned banks. Four R90 banks would all face one way, and an R270
       partner faces its pair's channel with the bits in reverse order. The
       floorplan and route checks took only R0, MX, MY and R180.
     - Each pair is an R90 bank west of an MXR90 bank, and both checks
       accept these orientations only as such pairs.
     - The floorplan and route checks, seen failing on an R270 bank (run
       record DV9, turned banks in the floorplan and route checks)

Review of the derivative plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's plan had two independent reviews, A and B, made apart from
the work on it. Each was given the requirements, the architecture, the locked
sign-off limits and the design plan (its section Derivative outline and the
sections it relies on), and nothing else of the project. Each worked the
figures again from the plan and the SRAM's LEF, before R6's results were in
the plan, and marked the findings that the design review above already held.
The findings are entered as RA-1 .. RA-12 and RB-1 .. RB-12, and where both
reviews found the same case the row names both. Each row gives the response
and the run or check that answers it. A first pair of reviews of an earlier
draft of the plan was lost before it was recorded, and these two replace it.

.. list-table::
   :header-rows: 1
   :widths: 10 7 33 33 17

   * - id
     - severity
     - finding
     - response
     - covered by
   * - RA-1, RB-1
     - high
     - The plan did not say how the top's upright FIFO SRAMs reach a grid
       on TopMetal1 and TopMetal2 only. TopMetal1 runs along their Metal4
       strips and one strap pitch misses a supply (DV-4).
     - Done as DV-4. TopMetal2 straps drop via stacks onto every strip of
       their net, an added strap serves strips that no regular strap
       crosses, and the power stage stops on a strip without a stack. The
       plan now says so (section Top floorplan).
     - DV-4 record, R6 power stage (800 of 800 stacked), sign-off grid and
       IR checks of ``vdec``
   * - RA-2, RB-5
     - medium
     - Metal5 over the turned stack is not free. The via stacks' pads on the
       strips leave about 640 to 710 usable tracks, not 1,590.
     - Figure corrected in the plan. R6's global routing left no edge over
       capacity over the stack.
     - R6 global routing of ``vdec_channel``
   * - RA-3, RB-6
     - medium
     - Along a turned pair channel the wires run on Metal2 and Metal4, about
       190 to 226 usable tracks against about 270 to 316 before, and the
       demand was not counted.
     - Figure added to the plan. R6 left no edge over capacity in either pair
       channel.
     - R6 global routing of ``vdec_channel``
   * - RA-4, RB-4
     - medium
     - Pin access of 1,384 turned Metal2 pins a partition, some 0.51 um
       apart, was assumed.
     - R6's detailed router found an access point for every pin and ended
       with no violation. The kit's DRC of the partition is clean.
     - R6 detailed routing and sign-off DRC of ``vdec_channel``
   * - RA-5, RB-8
     - medium
     - The 2.0-ns clock budget inside the partition was not derived again for
       a partition 196.56 um taller; about 2.05 to 2.1 ns was expected.
     - R6's tree reaches the registers 1.78 to 1.98 ns after the clock pin
       (slow, no derates), and sign-off gives 1.734 ns. The budget holds with
       little room. Flat insertion is 3.226 ns and port register skew 0.115
       to 0.274 ns.
     - R6 tree stage, sign-off ``clocks``, flat timing run
   * - RA-6, RB-3
     - medium
     - The utilization figure leaves out the soft-blocked corridor rows
       without saying so; counted in, the floorplan is 52.7%. Routed, about
       63% was expected.
     - The plan now states the denominator (rows free for cells, the
       soft-blocked corridor left out). R6 is 59.6% placed and 63.9% routed,
       a miss that release 1.0 had too (64.8%), listed in the plan's Known
       weaknesses.
     - Floorplan check, R6 record
   * - RB-2
     - high
     - The floorplan stands at 57.17%, 0.13 point under the window's edge,
       so a small netlist change stops the stage. A partition of 757.44 x
       1,697.22 um would give 56.2%.
     - Kept. The corridor was sized from the north-pin nets (DV-7), and R6
       routed it clean. The narrow margin is listed in the plan's Known
       weaknesses.
     - Partition floorplan stage
   * - RA-7
     - medium
     - Moved east, the FIFO cluster also covers ``u_chan3``'s north pins, and
       the 65-um band under it was not counted.
     - R6's global routing left 2,109 gcell edges over the adjusted capacity,
       most in that band, all within the free tracks, and detailed routing
       ended clean. Listed in the plan's Known weaknesses.
     - R6 global and detailed routing of ``vdec``, top route check
   * - RB-7
     - medium
     - The 47 registered ``cfg`` ports cannot stand at their pins, because
       the corridor's north band is too small; the paths grow by about 0.85
       mm.
     - No change. Every port keeps within its budget in every context in R6,
       ``cfg_rdata`` of ``u_chan0`` the tightest at 4.114 of 4.4 ns, and the
       partition closes at +0.557 ns.
     - R6 flat timing run, sign-off slack of ``vdec_channel``
   * - RA-8, RB-11
     - low
     - Two reasons against two rows of two do not hold: the ADC budget could
       be changed, and a 30-um channel would carry the register port.
     - The plan's Rejected arrangement now rests on the pocket, the region
       and the 96 usable tracks between the rows, and says where the other two
       would yield.
     - Arithmetic in the plan
   * - RA-9
     - low
     - The MXR90 read registers face away from their pins (22 to 25 um);
       mirrored they would be about 10 um away.
     - Not taken. R6 gives 24.7 um at most after placement and 28.5 um after
       repair, and the read paths pass sign-off. Listed in the plan's Known
       weaknesses.
     - Placement and finish stages' pin-to-register line
   * - RA-10, RB-9
     - low
     - The die height's derivation did not give its value.
     - Corrected: 559 rows of 3.78 um reach 2,113.20 um, plus the two core
       margins, give 2,120.58 um, and the strip above ``u_chan0`` is 37.38
       um.
     - Top floorplan stage's outline
   * - RA-11, RB-12
     - low
     - The plan moved the output stream and scan pins while saying that the
       pin plans are kept, and the locked notes name release 1.0's outlines.
     - The plan now keeps each pin's edge and says which pins move along it.
       The integration notes give the new places. The locked area goals hold
       for both outlines.
     - Floorplan check (pins by edge), integration notes
   * - RA-12
     - low
     - The corridor's pin places under the two straps may be too few.
     - R6 placed all 122 north pins and routed them clean.
     - Floorplan check, R6 routing
   * - RB-10
     - low
     - The partitions' origins lie off the 0.48-um track grid, so pin access
       differs between instances.
     - As in release 1.0. R6's top routed with no violation at any
       instance.
     - R6 detailed routing of ``vdec``

Chip views
----------

The design plan's section Chip views (abstract, timing models and their
checks for release 1.2) was reviewed by a reviewer who had no part in it and
got the requirements, the architecture's section on the chip views and the
plan, and nothing else. The review worked the plan's figures through as
written before the changes below. The findings are entered as CV-1 .. CV-12,
each with the response and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 34 34 17

   * - id
     - severity
     - failing case
     - response
     - covered by
   * - CV-1
     - high
     - The check's band (flat less the reference register's spread, up to
       0.388 ns, to flat plus 10 ps) lets a model that is optimistic by up
       to 0.398 ns pass, because a correct model already reads the flat
       run's shared-path credit lower. Inputs agreed within 3 ps while
       outputs were 0.104 ns apart, and the 10 ps was asserted.
     - The flat layout is now timed under the chip context's own
       constraints, whose devices share no clock path with the block, and
       the model must match it within a symmetric 30 ps. The plan derives
       the 30 ps from two measured parts: 12 ps of table error with an ideal
       ramp at an index point, and 12 ps more from the lumped load that a
       driver sees. The clock uncertainty is the same in both sessions.
     - ``make check-models``, R7
   * - CV-2
     - medium
     - Comparing port groups lets a wrong arc through on any pin that is not
       its group's worst, and the ``scan`` group mixes the two clocks.
     - Every data pin's setup and hold slack is compared on its own. The
       self-test moves one hold arc by 50 ps on a pin that is not its
       group's worst and must fail.
     - ``make check-models-selftest``
   * - CV-3
     - medium
     - The LEF SIZE is a rectangle, so a PLL in the keep-out overlaps the
       block for the chip's placement checks.
     - The abstract gives the footprint, the outline without the keep-out,
       on the technology's overlap layer, and the check holds it.
     - Abstract check, seen failing on a cut footprint
   * - CV-4
     - medium
     - The chip can reach the TopMetal2 straps only at their ends, but
       sign-off feeds them along their whole length, so the top's 0.106%
       does not hold in the chip, and the 3% is spent.
     - The strip from each strap end to the edge stays open and the check
       stops on a blocked end. ``make ir-chip-feed`` feeds the straps only
       at their ends and reads 0.663% (``VDD``) and 0.653% (``VSS``), which
       with the partition's 0.101% leaves about 2.2% of the 3% to the chip.
       The integration notes give the rail and strap currents.
     - Abstract check, ``make ir-chip-feed``, R7
   * - CV-5
     - medium
     - The abstract carries no antenna data, so the chip cannot judge a long
       wire onto an input.
     - Every signal pin has its antenna figures (gate area on inputs,
       diffusion area on outputs, partial metal areas), and the check stops
       on a pin without them.
     - Abstract check, seen failing on a lost gate area
   * - CV-6
     - medium
     - The models' reset arcs read more slack than the block has, and the
       chip gets no figure for the reset bound.
     - The integration notes give the flat run's reset slack at the pin
       (+2.671 ns slow, +4.818 ns fast) as what the chip's reset wiring may
       take, and tell the chip not to read the models' reset slack. The
       check reports the reset pins beside the flat layout without judging
       them.
     - Flat timing run, ``make check-models``
   * - CV-7
     - low
     - The lost-arc rule must fail on pins that each mode holds constant,
       unless an unstated list exempts them. No settling time is given for
       them.
     - The plan lists the pins left out in each mode, and the integration
       notes give ``scan_en`` and ``test_mode`` two ``vclk`` periods
       (13.2 ns) to settle, as the layout was closed.
     - Plan, section Chip views
   * - CV-8
     - low
     - The typical model is shipped unchecked.
     - The check now times the typical model against the flat layout too.
     - ``make check-models``, R7
   * - CV-9
     - low
     - The plan said that the hold arcs hold late data against an early
       clock.
     - Text corrected. The hold arcs hold early data against a late clock,
       and the check compares them with the flat layout, which is timed
       that way.
     - ``make check-models``
   * - CV-10
     - low
     - Pin limits and table ranges were not stated.
     - The plan states them. The models carry each pin's capacitance, the
       inputs' maximum transition and the outputs' maximum capacitance, and
       the chip context lies inside the tables' range.
     - Plan, section Chip views
   * - CV-11
     - low
     - Cut-outs equal to the pin shapes leave a wire on a pin at zero
       spacing to the obstruction beside it.
     - No change. The pins lie on the block's edge and a chip wire reaches
       them end on. The top itself routed onto the partition's pins, which
       the partition's abstract covers entirely, with no router violation.
     - R6 and R7 detailed routing of ``vdec``
   * - CV-12
     - low
     - Nothing ensures that the block keeps clear of the keep-out's edge, so
       a guard ring drawn to the edge may break spacing.
     - The check reports each layer's nearest shape to the keep-out (Metal1
       0.32 um, TopMetal2 2.00 um), and the integration notes give the chip
       that table.
     - Abstract check, R7

Findings on release 1.1
-----------------------

A review of release 1.1 as handed over found two faults in its documents.
Neither touches the layout.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - RL-1
     - medium
     - The README told a reader to ``git checkout v1.0`` and named the tags
       ``v1.0`` and ``v1.1``. A fresh clone of the main branch has no tags,
       so the command fails as written.
     - The README names each release by its commit (0891e2b, 9551364 and
       release 1.2's), with a tag only as an optional local mark.
     - The README's releases section, tried in a fresh clone
   * - RL-2
     - medium
     - The plan's Known weaknesses scaled the placement stage's IR map
       (4.93% at 108 mW) to "near 1.4%" at the workload's 31.4 mW. Sign-off
       reads 0.101% at that power, about 14 times less, and no run stood
       behind the scaled figure.
     - ``make ir-compare`` runs the stage's map with one input changed at a
       time. The gap comes from the estimate layer resistances in the
       database (factor 5.1), the default activity's hot spot at the ADC
       input logic (2.3) and the slow corner's supply (1.23). The feed is
       the same. At the workload's power with sign-off's feed the map reads
       0.61%, which replaces the scaled figure.
     - Run record R7, section Placement IR map

Metal fill
----------

The architecture's section Metal fill came with four findings on release
1.2, entered as MF-1 .. MF-4. The design plan's section Metal fill was then
reviewed by a reviewer who had no part in it, with the requirements, the
architecture's section, the plan section and the fill's scripts and settings.
Those findings are entered as FR-1 onwards. Each row gives the response and
the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 34 34 17

   * - id
     - severity
     - failing case
     - response
     - covered by
   * - MF-1
     - high
     - Activ on the assembled block was 32.7% against 35%, and decaps in
       every free row with Activ fill off the rows gave at most 35.9%, with
       no margin. Activ is not a layer of the technology LEF.
     - Decaps fill the free rows ahead of the detailed router at both
       levels, and a step on each level's GDS draws Activ squares in the top
       cell where no cell lies. Counted over the LEF footprint, a decap
       holds 50.1% Activ and a fill cell 36.7%, more than the review's
       figures over the drawn boundary. R8 reads 38.97% on the assembled
       block.
     - ``decks.density`` at ``vdec``, R8
   * - MF-2
     - high
     - Fill up to the keep-out or a strap-end strip lies closer to the
       chip's shapes than the filler rules allow, and only the chip's DRC
       would see it.
     - No level fills within 3 um of the keep-out, the strap-end strips or
       the die edge on any layer. The partitions leave the band of the
       strips that cross them empty. The abstract check fails on fill in
       that halo and reports each layer's nearest fill. The integration
       notes state the halo.
     - Abstract check, seen failing on a Metal3 piece planted 1 um from the
       keep-out (``make check-abstract-selftest CASES=fill_halo``); the
       fault ``abstract_fill_in_halo`` in the top's sign-off
   * - MF-3
     - medium
     - Partition fill up to its outline breaks TM1Fil.c or MFil.c against
       the top's shapes at the edge, first seen in ``vdec``'s DRC.
     - Partition fill keeps 3 um from its outline on TopMetal1 and 0.5 um on
       Metal1 to Metal5. The top's fill keeps 0.6 um from each partition's
       outline as from drawn metal.
     - ``vdec``'s DRC on both levels filled, R8
   * - MF-4
     - high
     - Fill after the ECO leaves no stage to repair a miss, and fill tied
       to ``VSS`` is no bound, because it also delays the capture clocks.
     - Fill goes in after detailed routing and before the ECO, whose two
       rounds repair on an extraction that holds the fill and refill round
       the nets that they touch. Fill keeps 1.5 um from clock nets and the
       top's nets longer than 500 um, and off their footprint on the layers
       beside them. ``make fill-timing`` times each level and the block flat
       with no fill, fill on every net, and clock and data nets with and
       without fill apart, for setup and hold at the slow and fast corners.
     - ``make fill-timing``, R8
   * - FR-1
     - high
     - The ECO's extraction is a plain ``extract_parasitics``, which the
       hand-off extraction's own comment says passes over fill objects, so
       no repair stage would see the fill.
     - That comment is about sign-off's extraction. The ECO runs in the
       router, whose extraction counts fill objects (tools notes). ``make
       eco-fill-cap`` extracts each level's filled database as the ECO does,
       with and without its fill: the partition reads 172.06 pF bare and
       183.56 pF filled (+6.7%, median net +5.0%), the top 227.58 and
       230.36 pF (+1.2%).
     - ``make eco-fill-cap``, which stops on a database without fill
   * - FR-2
     - medium
     - Nothing is said to keep the ECO's router out of the fill left beyond
       the cleared boxes, and a wire through fill would first show as a
       short in sign-off.
     - The router takes fill objects as obstructions (tools notes).
       Sign-off's routing trace reads the fill and stops on any short.
     - Sign-off ``routing`` at both levels, R8
   * - FR-3
     - medium
     - The plan said fill is cleared within 2 um of the touched wires; the
       code clears the box of each net's pins and old wire, grown by 2 um,
       on Metal1 to Metal5, and refills only Metal2 to Metal5.
     - The plan now says what the code does. Metal1 stays open in those
       boxes, because the row fill there has moved. The first clean run
       (FL3) also showed that taking out single rectangles of a piece left
       slivers under the least width (eight MxFil.a1 markers in the top's
       DRC). The ECO now takes out whole pieces and fills their place again.
       The densities are those after the ECO.
     - Sign-off's DRC of ``vdec`` and ``decks.density``, R8
   * - FR-4
     - medium
     - The ECO extracts after its first round is routed, and sign-off's
       notes say that an extraction can drop the router's patches.
     - The router's checker runs afresh in sign-off's routing check and
       finds no marker, and the DRC passes, at both levels.
     - Sign-off ``routing`` and ``drc`` at both levels, R8
   * - FR-5
     - medium
     - The four extractions do not bound a fill effect that loads the
       launch branch of a clock and spares the capture branch, and the
       fill timing judges only setup and hold slack.
     - The plan says what the four bracket. The branch effect is listed
       in the plan's Known weaknesses with the measured shift of the clock
       at the port registers. Insertion, skew, slew and load stay with
       sign-off, on the extraction without fill.
     - ``make fill-timing``, R8; plan, Known weaknesses
   * - FR-6
     - medium
     - The hand-off SPEF and the chip's timing models count the fill as
       grounded, which for hold at the chip is the later, not the earlier,
       figure.
     - The integration notes say how the fill is counted. Inside the block
       the hold figure of every variant is held (flat, fast corner, worst
       of the four in R8 +0.056 ns). The chip-facing models are
       written from one extraction only, which stays a listed weakness.
     - ``make fill-timing``, R8; plan, Known weaknesses
   * - FR-7
     - medium
     - The partition counts no long net as critical, and fill picks clock
       nets by the database's flag while the fill timing takes the timer's
       clock network.
     - Kept. With fill on every net the partition's setup falls from
       +0.556 to +0.512 ns, and the top's from +0.265 to +0.220 ns (R8). In R8 the flag and the
       timer's network gave the same number of nets at each level (789 and
       719); their names were not compared.
     - ``make fill-timing``, R8
   * - FR-8
     - medium
     - The plan's aims had no figure behind them for the assembled block,
       for the windows or for the TopMetal layers.
     - The plan gives R8's figures for every layer. The runset judges every
       800-um window of the assembled block against both bounds and
       reports only those out of bounds, so the worst window's figure is
       not known.
     - ``decks.density`` at ``vdec``, R8
   * - FR-9
     - medium
     - Sign-off's acceptance of fill and of Activ squares in the top cell
       had not been shown.
     - R8's DRC and LVS of both levels read the fill.
     - Sign-off ``drc`` and ``lvs`` at both levels, R8
   * - FR-10
     - low
     - Filler width and space were said to rest only on how the tiler
       builds the pieces.
     - Sign-off's DRC judges MxFil.a1 on the merged GDS: it failed FL3 on
       eight slivers, which led to the fix under FR-3.
     - Sign-off ``drc``, FL3 and R8
   * - FR-11
     - low
     - The partition's band round the strap-end strips is written into its
       settings from the top's straps, and is kept empty on every layer
       where the abstract opens only TopMetal2.
     - Kept on every layer, as the architecture's section Metal fill asks.
       The band is listed in the plan's Known weaknesses. The abstract
       check judges the partitions' fill in the merged GDS too, so a band
       that no longer covers a strip fails it.
     - Abstract check, R8
   * - FR-12
     - low
     - Figures of the draft disagreed with the kit and the code: Metal5's
       57% is for 5-um pieces, the cells' Activ was counted outside their
       footprint, the TopMetal pieces sit at the rules, and a comment gave
       AFil.b as 1.0 um.
     - Corrected: 42.1% for ``sg13g2_decap_8`` and 28.8% for
       ``sg13g2_fill_8`` inside the footprint, Metal5 at most 57% of an
       empty area with pieces up to 5 um 1.6 um apart, and the comment.
     - Reading
   * - FR-13
     - low
     - The integration notes and this table had no fill entries.
     - Added: integration notes, section Metal fill, and the rows above.
     - Reading

Functional ECO 1
----------------

The plan for functional ECO 1 (the equalizer's largest step) came with five
findings, read against the requirements, the plan, the released
specification, the equalizer, sync separator and register RTL, the Makefile,
the flow's ECO, fill and scan scripts, the sign-off configurations and run
record R8. They are entered as EC-1 .. EC-5.

.. list-table::
   :header-rows: 1
   :widths: 7 8 34 34 17

   * - id
     - severity
     - failing case
     - response
     - covered by
   * - EC-1
     - high
     - The reference model works line by line and has no LMS loop, no
       ``EQ_STEP``, no sync separator and no tag read, so a side-by-side
       trace cannot tell an RTL fault from a fault of the specified loop.
     - A cycle model of the loop and the sync separator, written from the
       specification by someone who had not read their RTL, runs on the
       trace of the probe. It follows release 1.3's RTL in all 108,594
       cycles, so the specified loop is at fault. The first failing cycle
       is 65,611, where the DC gain passes its target and runs on by four
       moves. Release 1.4's ``make eq-trace`` repeated it on both RTLs. It
       now traces the RTL, which holds the fix, and the model must follow
       it with the fix's rule (``--near-wait``) and depart without it.
     - run record E1, ``make eq-trace``
   * - EC-2
     - medium
     - The top's floorplan, budget views, GDS merge and ``vdec``'s macro
       read the release's partition views, so ECO views written there
       would lay the top out again and sign the base ``vdec`` off against
       the changed partition.
     - Every output of the ECO lived under ``build/eco1``: the patched copy,
       its synthesis, the layout, the views and the merged top GDS.
       ``vdec_eco1`` named those views and ``vdec_channel_eco1``'s report.
       The top's DEF was release 1.3's, copied into the tree and held equal
       to it byte for byte. All of it is in release 1.4's commit (168ad9a).
     - ``make signoff``, R9: base configurations and ECO configurations
   * - EC-3
     - medium
     - The release's timing ECO stage removes decaps near every cell that
       it adds or resizes, places every cell again and removes hold cells,
       so one hold cell on a new scan link would move or remove start
       cells and fail the ``[frozen]`` placement keep.
     - The ECO had its own repair, which resized only in place into the row
       fill beside a cell, put back any cell that legalisation pushed
       aside and locked every unchanged cell. The ten dead gates of the old
       cones were the only start cells that went, listed by name with the
       reason. The repair is in release 1.4's commit (168ad9a).
     - ``frozen`` and ``goals`` of ``vdec_channel_eco1``, R9
   * - EC-4
     - medium
     - Acceptance by seeds 1 to 8 alone: release 1.3 with the step set from
       reset already fails only seed 6, and a loop change moves the
       phases.
     - Both benches run every step from reset and switched in mid-frame,
       print the worst line tag, DC gain, seam gain and sync height against
       stated bounds, and sweep the reset across one line interval at 8
       LSBs. Release 1.4's ``make eco1-bench`` ran them on both RTLs and
       failed unless all passed on the ECO's and those at 8 LSBs failed on
       release 1.3's. ``make eq-bench`` runs them on the RTL, which holds
       the fix, and fails unless every run passes with every figure
       within its bound.
     - ``make eco1-bench`` in R9, ``make eq-bench`` in CI
   * - EC-5
     - medium
     - The lock compares the released benches at their own paths only, so
       the ECO's bench patch could widen the 4-code tag tolerance while the
       lock still passes.
     - ``eco/eco1/bench.patch`` could only add lines. ``make eco1-src``
       checked it before it applied it and stopped on a changed or removed
       released line, on any other file, or on a hunk that did not apply.
       The self-test widened ``decode_tag``'s tolerance from 4.0 to 6.0 and
       saw the check fail on it. From release 1.5 the benches hold the
       ECO's runs and are the locked benches themselves, so the lock
       compares every line, and the patch and its check remain in release
       1.4's commit (168ad9a).
     - ``make eco1-additive-selftest`` in release 1.4's CI; ``signoff
       lock`` from release 1.5

Next base revision
------------------

The plan for release 1.5 (ECO 1 in the sources, clock gating for power and
spare cells) came with four findings, read against the requirements and the
whole plan. They are entered as BR-1 .. BR-4, each with the run or check that
holds it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 34 34 17

   * - id
     - severity
     - failing case
     - response
     - covered by
   * - BR-1
     - high
     - The top's register that captures a channel's ``cfg_rdata`` loads on
       ``cfg_ack``, so the gating rule would take ``u_chan0``'s ``cfg_ack``
       as a gate's enable; it crosses the die and would be captured a few
       hundred picoseconds ahead of the flops behind the gate, against a
       least port margin of 0.076 ns. The pixel packing on ``pix_valid`` is
       the same case.
     - No new gate at the top; the ten new gates of the partition take
       their enables from registers inside it (``tag2`` .. ``tag6``,
       ``bist_mode_q``, ``overlap_take``, ``searching``, ``level_lost``,
       ``sync_missing``, ``edge_valid``), none through a port. Release 1.4's
       gates are unchanged. The flat run reports the setup slack of every
       gate's enable against its own gate's clock, per instance, and fails
       on a negative or untimed one; its table fails without gate lines.
     - ``make flat-timing`` (``gate_enables.txt``) on the routed layout,
       R10
   * - BR-2
     - medium
     - 1 to 2% of the top's cells is 6 to 12 clusters, but the top's logic
       lies along a 2,366-um region and a 772-um strip over ``u_chan0``.
     - The grid comes from the rows of each level, cut so that every point
       of a row lies within 100 um of a cluster: 45 clusters at the top (the
       bands under and between the FIFO SRAMs, the regions beside them and
       the strip over ``u_chan0``; none in the pocket, south strip or
       channels) and 50 in the partition. The floorplan check measures the
       distance from every logic cell to its nearest cluster, per level, and
       its self-test sees it fail with one cluster taken out.
     - ``make check-floorplan-vdec_channel``, ``check-floorplan-vdec``,
       ``check-floorplan-selftest``
   * - BR-3
     - medium
     - A spare flop outside every chain leaves the design no longer full
       scan once a metal-only fix uses it, and stitching it later needs base
       layers.
     - Each spare flop is stitched into its nearest chain in the base
       layers, with only data and reset tied; its links are timed,
       hold-repaired and shifted like any other.
     - ``make scan-shift`` through every chain of the routed layout, and
       sign-off hold at the fast corner, R10
   * - BR-4
     - low
     - At the top, spare flops all on ``vclk`` would make a fix in the
       register port's ``rclk`` logic a new crossing without a synchronizer.
     - At the top, the flop of each cluster within 100 um of a register of
       the register port moves to ``rclk`` and into its chain once those
       registers are placed; the floorplan check lists the spare flops by
       clock and holds each to its rule.
     - ``make check-floorplan-vdec`` (spare flops by clock); sign-off's
       crossings check of ``vdec``, R10

Pin contract
------------

The plan for release 1.6 (release 1.4's pin places as committed tables at both
levels, and the FIFO SRAM hold fixed before routing) came with five findings.
They are entered as PC-1 .. PC-5, each with the run or check that holds it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 34 34 17

   * - id
     - severity
     - failing case
     - response
     - covered by
   * - PC-1
     - high
     - Moving the extra benches' catching tests into the main bench has no
       room: both levels' main bench is ``vdec_tb``, whose twelve runs and
       40 s are spent, and the partition and gating benches drive the
       partition's own ports (``cfg_ack`` within 8 cycles, ``bist_ready``
       each cycle), which ``vdec_tb`` cannot reach.
     - The bench item leaves release 1.6. The benches stay locked as
       release 1.5's, and the main bench's mutant figure without the extra
       benches (73.3% at the partition) stays in the plan's Known
       weaknesses.
     - none in release 1.6; listed in the plan's Known weaknesses
   * - PC-2
     - high
     - Hold repair at the clock-tree stage for the whole top would undo
       release 1.0's fix: cells placed then sat on ``u_chan0``'s
       setup-critical ``cfg_rdata`` paths (run record R4). Moving the BIST
       address registers cannot help, since the SRAM's slow model asks up to
       0.85 ns of hold on its BIST address.
     - General hold repair stays on the global routes. Only the paths that
       end at the four FIFO SRAMs' input pins, found by query, are
       hold-repaired at the clock-tree stage, into rows held empty in front
       of the pins since placement. Spares keep out of the address bands,
       and the route ECO refuses a delay cell legalized more than 40 um from
       its load.
     - sign-off hold and slew of ``vdec``, and the SRAM rows of
       ``make fill-timing``, R11; the refusal shown once (run record R11,
       section FIFO SRAM hold)
   * - PC-3
     - medium
     - With the benches out of the lock, nothing would hold them to release
       1.5's, since the add-only check of ECO 1 left main in release 1.5.
     - Follows from PC-1: the benches stay locked.
     - ``signoff lock`` in CI
   * - PC-4
     - medium
     - The release bar on the benches cannot be measured as planned:
       ``--release`` fails while any item stands open, and release 1.6 is
       open on the power goal.
     - Follows from PC-1: release 1.6 makes no release-bar claim.
     - none
   * - PC-5
     - low
     - No bench assertion can back a scan-in exception, because the chains
       exist only in the layout and every bench holds ``scan_in`` at its
       inserted value. The -0.008 ns of R10 was taken at release 1.5's pin
       places; R9 read +0.229 ns at release 1.4's.
     - The scan group is timed again at the restored places as the chip
       drives it, with no exception added.
     - the chip-context runs of ``make check-models`` and ``make
       scan-shift``, R11
