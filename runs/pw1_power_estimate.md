# Power estimate of release 1.5's clock gating, before any RTL change (run record PW1)

Read: the partition's sign-off power check of run R9 (release 1.4: power/instances.tsv, per
instance, and activity/activity.tcl, every pin's transitions and probability in the workload),
grouped by register in `runs/pw1_power_groups.txt` (scripts/power_groups.py); and the RTL of every
unit, group by group, against the rules of the design plan, section Next base revision. Duties are
the probability of the named enable register's output in R9's workload, or a bound where said. No
layout, power or simulation run was made for this estimate.

In R9 the partition draws 31.4 mW: flops 19.3 mW, clock buffers and inverters about 8.1 mW. 2,874
flops are clocked in at least 30% of the cycles (1,476 of them on the free-running clock, 1,398
behind release 1.4's gates, mostly the sample valid at 97.9%), and 1,485 of those change their
output in fewer than 5% of cycles, drawing 8.76 mW of flop power.

## Expected power

| unit | holding flops | their flop power, mW | new gates | flops behind them | expected saving, mW |
|---|---|---|---|---|---|
| line assembly | 554 | 3.10 | 8 | 347 | 2.60 |
| sync separator | 91 | 0.56 | 1 | 34 | 0.29 |
| line lock | 58 | 0.35 | 1 | 12 | 0.10 |
| BIST collar, channel registers, bist_ready | 35 | 0.23 | 0 | 0 | 0 |
| equalizer | 351 | 2.24 | 0 | 0 | 0 |
| chroma demodulator | 193 | 1.10 | 0 | 0 | 0 |
| resampler | 100 | 0.60 | 0 | 0 | 0 |
| Y/C separation | 99 | 0.56 | 0 | 0 | 0 |
| ADC input | 4 | 0.02 | 0 | 0 | 0 |
| **partition** | **1,485** | **8.76** | **10** | **393** | **2.98** |

Half the holding flops (747, in the equalizer, demodulator, resampler, Y/C separation and ADC
input) hold because the workload's data holds, not because the RTL loads them on a condition: they
load in every cycle or in every sample, whose valid drops for single cycles only. The plan's rules
give them no gate. The plan's 27% assumed that all 1,482 could be gated.

Expected partition power at the workload: release 1.4's 31.4 mW less 3.0 mW, plus about 0.3 mW for
the partition's spare flops on the tree (about 40 clusters, one flop each, 6.4 + 2.15 uW with their
leaf share) and a few uW for the other spares, **about 28.7 mW, 9% under release 1.4**. The goal of
25.1 mW (20% under) is therefore expected to be missed by about 3.6 mW; the design plan, section
Next base revision, says what was tried beyond the rules' gates.

Expected top power: the top takes no new gate (BR-1: its capture registers of partition outputs
stay on the free-running clock, and its other registers are release 1.4's). Its own power was
12.6 mW in R9 (138.2 mW less four partitions); its spares add about 0.25 mW (about 28 flops on the
tree), so about 12.9 mW, and with four partitions at 28.7 mW, about 127.7 mW in all against
138.2 mW.

## Line assembly, sync separator, line lock, BIST collar and channel registers

Cost model: saving = n * (6.4 + 2.15) uW * (1 - d) - 2.7 uW per gate. "mW now" is the group's flop
power from runs/pw1_power_groups.txt (flops only, leaf buffers not included).

### How eligibility was judged

A gate is taken only where every partition port keeps its value in every cycle, including `pix_data` in
cycles without `pix_valid` (the interface specification leaves only `pix_sol`, `pix_eol` and `pix_sof`
undefined there). Two kinds pass:

- value-exact: the enable is high in every cycle in which the released register would load a new value,
  so the register holds exactly what it held before;
- use-exact: the register may hold an older value, but every reader uses it only in cycles whose enable
  loaded it the edge before (checked reader by reader below).

Pixel-pipeline stages whose stage valid would also hold registers that reach `pix_data` in bubble cycles
(stages 5 .. 9 apart from the plain pixel copies) are not taken: their bubble values would change
`pix_data` while `pix_valid` is low. They are listed as an option at the end.

### Line assembly (u_assembly), 554 holding flops, 3.098 mW holding

| group (flops, hold) | load condition (file:line) | eligible | enable and duty d | mW now | saving uW |
|---|---|---|---|---|---|
| bank_q0 (64, 64) | none, loads every cycle (line_assembly.sv:567-579); stage 3 of the pixel pipe | yes, narrower stage gate. Readers: pick stage only on tag3.valid (u_pick_gate, :676) and the BIST compare only on read_compare. The macro changes A_DOUT only on a read, which the released design already relies on for lanes 1 .. 3 | `(tag2.valid & tag2.lane == 0 & tag2.has_a & ~tag2.a_bank1) \| bist_mode`, i.e. the bank-0 read strobe (read_bank[0], :427) two cycles on, free in BIST mode. d = P(bank_ren[0]) = 0.0285 (bist_mode_q 0) | 0.362 | 529 |
| bank_q1 (64, 64) | as bank_q0 | yes, as bank_q0 | `tag2.valid & lane 0 & has_a & a_bank1 \| bist_mode`; d = P(bank_ren[1]) = 0.0252 | 0.371 | 531 |
| bank_q2 (64, 64) | as bank_q0 | yes, as bank_q0 | `tag2.valid & lane 0 & has_b & ~fill & ~b_bank3 \| bist_mode` (read_bank[2], :429, fill = ~b_written at lane 0); d = 0.0285 | 0.353 | 529 |
| bank_q3 (64, 64) | as bank_q0 | yes, as bank_q0 | `... & b_bank3 \| bist_mode`; d = 0.0252 | 0.369 | 531 |
| pixel_a5, pixel_b5 (32, 17) | none, stage 5 copies of pixel_a4/b4 (:716-730) | yes, value-exact: pixel_a4/b4 change only on tag3.valid, so the copy changes only on tag4.valid | `tag4.valid`, d = 0.428 | 0.195 | 154 |
| pixel_a6, pixel_b6 (32, 17) | none, stage 6 copies (:740-752) | yes, value-exact, same chain | `tag5.valid`, d = 0.428 | 0.194 | 154 |
| pixel_a7 (16, 9) | none, stage 7 copy (:772-782) | yes, value-exact | `tag6.valid`, d = 0.428 | 0.098 | 76 |
| overlap_luma, overlap_b, overlap_first, overlap_last (11, 11) | none, load every cycle (:304-318); overlap_take (:302) sets overlap_valid | yes, use-exact: read only by u_sum_a_gate/u_sum_b_gate groups and solve_start, all under overlap_valid, which is overlap_take of the same edge. overlap_valid stays free | `overlap_take` (take, as in the release's lane gates, and an 11-bit compare); d = P(overlap_valid) = 0.0036 | 0.061 | 91 |
| pixel_b7 (16, 8), product_low5/high5 (27, 27), luma_scaled6 (11, 11), luma_diff8/chroma_diff8 (18, 18), luma_blend9/chroma_blend9 (18, 18), pixel_base8/9 (32, 16), weight8 (5, 5), tag4 .. tag9 fields (60, 42), correct4 .. 6 (3, 3) | none, every cycle (:688-858) | no: their bubble-cycle values (gain or offset changes, next pixel's flags) reach pix_data while pix_valid is low, so a stage-valid gate changes the port | (tag4 .. tag8.valid, d = 0.428) | 0.96 | 0 (option below) |
| tag1 .. tag3 (45, 24) | none, tag0 is combinational from read_pixel, b_word, b_words, word_fill | no: fields change on write-side events (b_written) and feed pix_data through fill and has_b; stage valid not value-exact | - | 0.290 | 0 |
| luma_base (12, 12) | none, offset + 16 every cycle (:377-383) | no: offset changes on u_result_gate edges; an exact enable would be a new register of that load | (new 1-flop enable, d ~ 0) | 0.078 | 0 (option ~91) |
| pixel_a4, pixel_b4 (32, 17), capture_count (11, 7), read_pixel (12, 8) | release 1.4 gates u_pick_gate, u_count_gate, u_read_pixel_gate | stay as they are; the holding bits change with their stage | - | 0.171 | 0 |
| pix_data (16, 8), pix_eol/sof/sol (3, 3) | port registers, every cycle | no: port registers, values change in bubbles | - | 0.159 | 0 |
| u_solver.state (3, 3) and 16 single-bit controls (capture 2, after_a, b_expected, correct*, line_*, reading, sof_pending, solve_start, word_fill ...) | various | no: under eight flops each | - | 0.128 | 0 |
| **unit total** | | 8 gates, 347 flops | | 2.00 of 4.09 | **2,595** |

### Sync separator (u_sync), 91 holding flops, 0.555 mW holding

| group (flops, hold) | load condition (file:line) | eligible | enable and duty d | mW now | saving uW |
|---|---|---|---|---|---|
| search_count, search_minimum, search_maximum (34, 34) | `level_lost` or `searching` (sync_sep.sv:338-356; level_update has priority and leaves them) | yes, value-exact | `level_lost \| searching`: searching is a register, level_lost a 14-bit compare of level_age; d = P(searching) 0 + P(level_lost) < 0.0001 | 0.221 | 288 |
| run (11, 8) | `!low` or `run != '1` (:79-83), true in almost every cycle | no: the exact enable (low or run != 0) needs `low`, a 12-bit add and compare of the slicer; registering it would add a cycle | (d >= 0.29, the bit-0 change rate) | 0.071 | 0 (option ~60) |
| edge_fraction (6, 6) | `count == 99` (:444) | no: six flops, and no other group shares the condition | - | 0.041 | 0 |
| count (12, 7), level_age (14, 9) | counters, every cycle | no | - | 0.180 | 0 |
| older (33, 6), previous (11, 2) | sample history, every sample | no: data path with no blanking runs | - | 0.281 | 0 |
| interval_half (2) and 14 single-bit flags | various | no: under eight flops | - | 0.100 | 0 |
| **unit total** | | 1 gate, 34 flops | | 0.221 of 0.929 | **288** |

### Line lock (u_lock), 58 holding flops, 0.352 mW holding

| group (flops, hold) | load condition (file:line) | eligible | enable and duty d | mW now | saving uW |
|---|---|---|---|---|---|
| fraction_previous (6, 6), good_count (3, 3), locked, edge_steady, period_valid (3, 3) | `sync_missing` or `edge_valid` branches (line_lock.sv:224-249); they hold in the else branch | yes, value-exact; not the accumulator | `sync_missing \| edge_valid`, both registers of u_sync; d = 0 + 0.00045 | 0.075 | 100 |
| fraction (24, 4), pixel_index (13, 8) | accumulator, every cycle (:65-79) | no: the accumulator updates in every cycle (requirements, two loops) | - | 0.335 | 0 |
| inc_renumber (24, 24) | none, phase_inc minus a constant every cycle (:57-63) | no: no load condition in the RTL; an exact enable would need new registers of inc_load and of a rate change, on the accumulator's loop | (2 new flops, d ~ 0) | 0.158 | 0 (option ~185) |
| period_count (12, 7) | counter | no | - | 0.083 | 0 |
| steer_ok, update_q, pixel_event (3) | various | no: under eight flops | - | 0.020 | 0 |
| **unit total** | | 1 gate, 12 flops | | 0.075 of 0.679 | **100** |

### BIST collar (u_bist, rtl/bist_collar.sv), 24 holding flops, 0.158 mW

| group (flops, hold) | load condition | eligible | enable | mW now | saving uW |
|---|---|---|---|---|---|
| address (sram_bist_addr 8), access, data, sram_bist_wen/ren, bist_mode_q (pin registers) | none, every cycle from bist_* ports (bist_collar.sv:38-54) | no: the only condition would be bist_valid, a partition port (BR-1) | - | 0.090 | 0 |
| bist_fail (4, 4) | `mode_rise \| read_compare` (:111-119) | no: four flops | - | 0.026 | 0 |
| mode_delayed, sram_bist_en, enable_allowed, read/data pending and compare (7) | every cycle | no: single bits | - | 0.045 | 0 |
| **unit total** | | none | | | **0** |

### Channel registers (u_regs), 10 holding flops, 0.065 mW

| group (flops, hold) | load condition | eligible | enable | mW now | saving uW |
|---|---|---|---|---|---|
| ctrl_*_bit (3), eq_step (2) | `write_now & request_addr == ...` (chan_regs.sv:93-103) | no: five flops, and the condition comes from cfg_valid/cfg_write through the request registers (BR-1) | - | 0.033 | 0 |
| ctrl_applied (3) | `!bist_mode` (:98) | no: three flops | - | 0.020 | 0 |
| request, cfg_ack (2) | every cycle | no | - | 0.013 | 0 |
| **unit total** | | none | | | **0** |

### Totals

| unit | new gates | flops behind them | saving, mW |
|---|---|---|---|
| u_assembly | 8 (4 bank_q, 3 pixel stages, 1 overlap sample) | 347 | 2.60 |
| u_sync | 1 | 34 | 0.29 |
| u_lock | 1 | 12 | 0.10 |
| u_bist | 0 | 0 | 0 |
| u_regs | 0 | 0 | 0 |
| **total** | **10** | **393** | **2.98** |

Of the 737 holding flops of these units (4.23 mW of flop power in R9, about 6.3 mW with their leaf
buffers by the model), 393 flops would go behind gates; the estimate is 2.98 mW saved for the five units.

### Options not taken (need a decision outside these rules)

- Stage-valid gates on the whole pixel pipeline, stages 5 .. 9 (about 250 more flops at d = 0.428): about
  0.85 mW more, but pix_data then holds the previous pixel in cycles without pix_valid instead of the
  released bubble value. Needs the interface specification to say that pix_data means nothing without
  pix_valid (the bench checks it only with pix_valid).
- luma_base (12) behind a new one-flop register of the solver's offset load: about 0.09 mW.
- inc_renumber (24) behind new registers of inc_load and a rate change: about 0.19 mW, on the line lock's
  accumulator loop, which the plan keeps as released.
- run (11): about 0.06 mW, enable is a deep cone.

## Equalizer, chroma demodulator, resampler, Y/C separation and ADC input

Under the gating rules no register group of these five units is eligible, so the estimate is
**0 new gates, 0 flops gated, 0 mW saved** for these units. The 747 holding flops (4.53 mW) hold because the
workload's data holds, not because the RTL has a load condition for them:

| unit | holding flops | hold mW | groups read | eligible groups | new gates | expected saving mW |
|---|---|---|---|---|---|---|
| u_eq | 351 | 2.242 | 11 | 0 | 0 | 0 |
| u_demod | 193 | 1.104 | 38 | 0 | 0 | 0 |
| u_resamp | 100 | 0.597 | 42 | 0 | 0 | 0 |
| u_yc | 99 | 0.564 | 18 | 0 | 0 | 0 |
| u_adc | 4 | 0.022 | 3 | 0 | 0 | 0 |
| **total** | **747** | **4.529** | 112 | 0 | 0 | **0** |

Why, by kind of group:

1. **Loads every cycle, no load condition in the RTL** (u_eq taps, sign lines, products, sums,
   equalized; u_resamp.history; u_demod.carrier; u_adc.adc_q and sample). The ADC input, equalizer and
   the resampler's history take one sample per cycle, with no valid, and the NCO adds its frequency
   in every cycle. In the equalizer, products, sums and equalized sit inside the adaptation
   loop (coefficient -> product -> sum -> equalized -> slicer -> update), where the plan allows only
   the load condition the RTL already has; there is none. The only gate of the loop, u_coef_gate
   (`error_up | error_down`), never opened in the workload (GATE 0 transitions, probability 0): the
   workload runs without adaptation, so the coefficients are constant and the products change only
   with the taps (at most 14.98% of cycles, the ADC data's own rate).
2. **Inside a stage already gated by its sample valid** (every holding group of u_resamp and u_yc
   except history and the valid flops, and most of u_demod). The stage gates' enables have
   probability 0.9788 to 0.9791 and toggle 6.0655e6 times per second, which is 0.02006 low runs per
   cycle against 0.0209 low cycles: the mean low run is 1.04 cycles. The valid drops for single
   cycles (the pixel grid at 0.98 of the sample rate) and is never low for whole blanking runs, so
   the stage rule gives nothing more. None of these registers has a narrower load condition in the
   RTL. They hold because the test pattern's luma, chroma and flags hold.
3. **Under eight flops** (valid pipelines, single control flops). The only ones with an RTL load
   condition are u_demod.burst_previous (1 flop, `valid_b`, chroma_demod.sv:186), u_demod.odd
   (1 flop, not holding, `valid_e && flags_d[0]`, :478) and u_demod.vid_half (2 flops,
   `valid_e && flags_d[1]`, :500, duty 0.00045). vid_half alone would save about 0.014 mW with its
   own gate; burst_previous and odd could join u_line_gate and u_pixel_gate, which have exactly their
   conditions, for about 0.001 mW. All three stay on the free clock by the eight-flop rule.

### Options outside the rules (not in the estimate, not to be implemented without a plan change)

| option | flops | enable | duty | saving mW | why it is outside the rules |
|---|---|---|---|---|---|
| equalizer products behind per-tap gates | 280 (product_high 160, product_low 120) | registered "tap k's upper (lower) bits change at the next edge", a new 2 x EQ_TAPS flag line (EQ_TAPS = 8 in vdec_channel) fed from `sample != taps[0]`, OR `moved[0]` for a coefficient update | >= 0.150 / 0.135 (bound: the groups' largest change rate) | <= 2.05 gross, less 16 gates (0.04) and 16 free flag flops (0.14): <= about 1.9 | no load condition in the RTL; inside the adaptation loop, where the plan requires the RTL's own condition; the enable is data-dependent on adc_data (through two registers); the saving rests on a noise-free test pattern, and an ADC with a few LSBs of noise toggles the low bits almost every cycle (not measured) |
| equalizer high_sum, low_sum | 42 | registered OR of the product flags | >= 0.150 (bound) | <= 0.30 | same as above |
| demodulator filtered_sine/cosine and luma_d on `valid_d & flags_c[0]` | 39 | a narrower condition that the RTL does not have (only vid_pixel reads them, on `valid_e & flags_d[0]`) | 0.871 against 0.979 | about 0.03 | invented condition; not worth a gate |

A data-dependent enable on the equalizer is the only sizeable item in these units (about 1.9 mW at
this workload). It is an architecture change of the adaptation loop and needs the plan's review
before anyone builds it.

### Consequence for the partition target

The target needs 6.3 mW off release 1.4's 31.4 mW. The plan's 8.5 mW assumes that the 1,482
holding flops can be gated; these five units hold 747 of them and 4.53 of the 8.76 mW, and give
nothing under the rules. The rest (line assembly, sync separator, line lock, BIST, channel
registers, and the partition's bist_ready: 738 holding flops, 4.23 mW of flop power) would have to give 6.3 mW with their leaf
buffers, which the cost model allows only if nearly all of them gate at a low duty
(738 x 8.55 uW = 6.3 mW at duty 0, before gate costs). The target is therefore at risk; this is a bound from the
table, not a reading of the other units' RTL.

### Register groups with holding flops

clk% now: duty of the flop's clock pin in R9. maxchg%: largest output change rate of any bit.
mW and hold mW from the table. Line numbers are in the files as found.

### Equalizer (u_eq, rtl/cable_eq.sv)

| register | flops | hold | clk% now | maxchg% | mW | hold mW | where it loads | load condition | eligible | enable duty | saving mW |
|---|---|---|---|---|---|---|---|---|---|---|---|
| u_eq.equalized | 11 | 2 | 100.0 | 14.980 | 0.074 | 0.011 | cable_eq.sv:124-131 | none: loads every cycle; in the adaptation loop | no (no load condition) | none | 0 |
| u_eq.error_down | 1 | 1 | 100.0 | 0.000 | 0.006 | 0.006 | cable_eq.sv:169 | none: loads every cycle (slicer) | no (no load condition), under 8 | none | 0 |
| u_eq.error_up | 1 | 1 | 100.0 | 0.000 | 0.006 | 0.006 | cable_eq.sv:168 | none: loads every cycle (slicer) | no (no load condition), under 8 | none | 0 |
| u_eq.high_sum | 24 | 20 | 100.0 | 14.980 | 0.147 | 0.122 | cable_eq.sv:110 | none: loads every cycle; in the adaptation loop | no (no load condition) | none | 0 |
| u_eq.low_sum | 18 | 13 | 100.0 | 13.449 | 0.120 | 0.086 | cable_eq.sv:111 | none: loads every cycle; in the adaptation loop | no (no load condition) | none | 0 |
| u_eq.moved | 3 | 3 | 100.0 | 0.000 | 0.019 | 0.019 | cable_eq.sv:170 | none: loads every cycle | no (no load condition), under 8 | none | 0 |
| u_eq.product_high | 160 | 156 | 100.0 | 14.980 | 1.041 | 1.014 | cable_eq.sv:84 | none: loads every cycle; in the adaptation loop | no (no load condition) | none | 0 |
| u_eq.product_low | 120 | 115 | 100.0 | 13.449 | 0.789 | 0.755 | cable_eq.sv:85 | none: loads every cycle; in the adaptation loop | no (no load condition) | none | 0 |
| u_eq.sign_negative | 12 | 12 | 100.0 | 1.750 | 0.064 | 0.064 | cable_eq.sv:64,70 | none: loads every cycle (sign delay line) | no (no load condition) | none | 0 |
| u_eq.sign_nonzero | 12 | 12 | 100.0 | 1.676 | 0.070 | 0.070 | cable_eq.sv:63,69 | none: loads every cycle (sign delay line) | no (no load condition) | none | 0 |
| u_eq.taps | 88 | 16 | 100.0 | 14.980 | 0.564 | 0.088 | cable_eq.sv:62,66 | none: loads every cycle (tap delay line) | no (no load condition) | none | 0 |

### Chroma demodulator (u_demod, rtl/chroma_demod.sv)

| register | flops | hold | clk% now | maxchg% | mW | hold mW | where it loads | load condition | eligible | enable duty | saving mW |
|---|---|---|---|---|---|---|---|---|---|---|---|
| u_demod.burst_done | 1 | 1 | 100.0 | 0.085 | 0.006 | 0.006 | chroma_demod.sv:189 | none: loads every cycle | no (under 8 flops) | none | 0 |
| u_demod.burst_previous | 1 | 1 | 100.0 | 0.085 | 0.007 | 0.007 | chroma_demod.sv:186-188 | `valid_b` | no (under 8 flops) | 0.979 (valid_b Q, measured) | 0 |
| u_demod.carrier | 24 | 9 | 100.0 | 99.911 | 0.176 | 0.047 | chroma_demod.sv:277-282 | none: loads every cycle (NCO, adds the frequency in every cycle) | no (no load condition) | none | 0 |
| u_demod.correct_frequency | 1 | 1 | 100.0 | 0.045 | 0.006 | 0.006 | chroma_demod.sv:271 | none: loads every cycle | no (under 8 flops) | none | 0 |
| u_demod.correct_phase | 1 | 1 | 100.0 | 0.052 | 0.006 | 0.006 | chroma_demod.sv:270 | none: loads every cycle | no (under 8 flops) | none | 0 |
| u_demod.cosine_address | 7 | 1 | 97.9 | 64.065 | 0.074 | 0.007 | chroma_demod.sv:75-81 | `in_valid` (existing u_address_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.decided | 1 | 1 | 100.0 | 0.085 | 0.006 | 0.006 | chroma_demod.sv:269 | none: loads every cycle | no (under 8 flops) | none | 0 |
| u_demod.filtered_cosine | 14 | 13 | 97.9 | 6.630 | 0.082 | 0.076 | chroma_demod.sv:436-439 | `valid_d` (existing u_stage_d_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.filtered_sine | 14 | 13 | 97.9 | 6.838 | 0.084 | 0.077 | chroma_demod.sv:436-439 | `valid_d` (existing u_stage_d_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.flags_a | 3 | 3 | 97.9 | 0.091 | 0.018 | 0.018 | chroma_demod.sv:111-115 | `valid_address` (existing u_stage_a_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.flags_address | 3 | 3 | 97.9 | 0.091 | 0.018 | 0.018 | chroma_demod.sv:75-81 | `in_valid` (existing u_address_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.flags_b | 3 | 3 | 97.9 | 0.091 | 0.019 | 0.019 | chroma_demod.sv:152-155 | `valid_a` (existing u_stage_b_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.flags_c | 2 | 2 | 97.9 | 0.091 | 0.012 | 0.012 | chroma_demod.sv:406-411 | `valid_c` (existing u_stage_c_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.flags_d | 2 | 2 | 97.9 | 0.091 | 0.012 | 0.012 | chroma_demod.sv:436-439 | `valid_d` (existing u_stage_d_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.inner_cosine | 21 | 9 | 97.9 | 16.712 | 0.139 | 0.054 | chroma_demod.sv:406-411 | `valid_c` (existing u_stage_c_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.inner_sine | 21 | 8 | 97.9 | 17.366 | 0.140 | 0.048 | chroma_demod.sv:406-411 | `valid_c` (existing u_stage_c_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.line_flags | 10 | 10 | 97.9 | 0.091 | 0.063 | 0.063 | chroma_demod.sv:347-358 | `valid_b` (existing u_line_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.line_luma | 55 | 40 | 97.9 | 10.610 | 0.306 | 0.214 | chroma_demod.sv:347-358 | `valid_b` (existing u_line_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.luma_a | 11 | 8 | 97.9 | 10.610 | 0.063 | 0.044 | chroma_demod.sv:111-115 | `valid_address` (existing u_stage_a_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.luma_address | 11 | 8 | 97.9 | 10.610 | 0.061 | 0.043 | chroma_demod.sv:75-81 | `in_valid` (existing u_address_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.luma_b | 11 | 8 | 97.9 | 10.610 | 0.062 | 0.044 | chroma_demod.sv:152-155 | `valid_a` (existing u_stage_b_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.luma_c | 11 | 8 | 97.9 | 10.610 | 0.060 | 0.042 | chroma_demod.sv:406-411 | `valid_c` (existing u_stage_c_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.luma_d | 11 | 8 | 97.9 | 10.610 | 0.062 | 0.043 | chroma_demod.sv:436-439 | `valid_d` (existing u_stage_d_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.outer_cosine | 18 | 5 | 97.9 | 17.307 | 0.123 | 0.030 | chroma_demod.sv:406-411 | `valid_c` (existing u_stage_c_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.outer_sine | 18 | 6 | 97.9 | 18.344 | 0.122 | 0.036 | chroma_demod.sv:406-411 | `valid_c` (existing u_stage_c_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.sine_address | 7 | 1 | 97.9 | 64.065 | 0.074 | 0.007 | chroma_demod.sv:75-81 | `in_valid` (existing u_address_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_demod.valid_a | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | chroma_demod.sv:126 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_demod.valid_address | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | chroma_demod.sv:125 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_demod.valid_b | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | chroma_demod.sv:127 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_demod.valid_c | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | chroma_demod.sv:368 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_demod.valid_d | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | chroma_demod.sv:369 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_demod.valid_e | 1 | 1 | 100.0 | 4.012 | 0.009 | 0.009 | chroma_demod.sv:370 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_demod.vid_first | 1 | 1 | 100.0 | 0.089 | 0.006 | 0.006 | chroma_demod.sv:475 | none: loads every cycle | no (under 8 flops) | none | 0 |
| u_demod.vid_half | 2 | 2 | 100.0 | 0.026 | 0.010 | 0.010 | chroma_demod.sv:500-502 | `valid_e && flags_d[1]` | no (under 8 flops) | 0.00045 (vid_first Q, same expression, measured) | 0 |
| u_demod.vid_locked | 1 | 1 | 100.0 | 0.002 | 0.006 | 0.006 | chroma_demod.sv:476 | none: loads every cycle | no (under 8 flops) | none | 0 |
| u_demod.vid_pixel | 16 | 8 | 87.1 | 16.805 | 0.093 | 0.038 | chroma_demod.sv:488 | `valid_e & flags_d[0]` (existing u_pixel_gate) | no (already gated; holds by data, no narrower condition) | 0.871 (existing gate, measured) | 0 |
| u_demod.vid_valid | 1 | 1 | 100.0 | 3.670 | 0.006 | 0.006 | chroma_demod.sv:474 | none: loads every cycle | no (under 8 flops) | none | 0 |
| u_demod.vid_vsync | 1 | 1 | 100.0 | 0.011 | 0.007 | 0.007 | chroma_demod.sv:477 | none: loads every cycle | no (under 8 flops) | none | 0 |

### Resampler (u_resamp, rtl/resampler.sv)

| register | flops | hold | clk% now | maxchg% | mW | hold mW | where it loads | load condition | eligible | enable duty | saving mW |
|---|---|---|---|---|---|---|---|---|---|---|---|
| u_resamp.angle1 | 8 | 1 | 97.9 | 95.895 | 0.071 | 0.008 | resampler.sv:102-104 | `pixel_event` (existing u_stage1_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.angle2 | 8 | 1 | 97.9 | 95.893 | 0.071 | 0.005 | resampler.sv:114-116 | `valid1` (existing u_stage2_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.angle3 | 8 | 1 | 97.9 | 95.891 | 0.068 | 0.005 | resampler.sv:165-176 | `valid2` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.angle4 | 8 | 1 | 97.9 | 95.891 | 0.069 | 0.005 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.angle5 | 8 | 1 | 97.9 | 95.890 | 0.070 | 0.005 | resampler.sv:254-256 | `valid4` (existing u_stage5_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.centre_left | 10 | 2 | 97.9 | 63.881 | 0.092 | 0.013 | resampler.sv:165-176 | `valid2` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.centre_right | 10 | 2 | 97.9 | 63.963 | 0.095 | 0.014 | resampler.sv:165-176 | `valid2` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.flags1 | 3 | 3 | 97.9 | 0.093 | 0.020 | 0.020 | resampler.sv:102-104 | `pixel_event` (existing u_stage1_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.flags2 | 3 | 3 | 97.9 | 0.093 | 0.019 | 0.019 | resampler.sv:114-116 | `valid1` (existing u_stage2_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.flags3 | 3 | 3 | 97.9 | 0.093 | 0.018 | 0.018 | resampler.sv:165-176 | `valid2` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.flags4 | 3 | 3 | 97.9 | 0.093 | 0.018 | 0.018 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.flags5 | 3 | 3 | 97.9 | 0.091 | 0.020 | 0.020 | resampler.sv:254-256 | `valid4` (existing u_stage5_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.history | 55 | 10 | 100.0 | 14.980 | 0.354 | 0.056 | resampler.sv:36,38 | none: loads every cycle (sample history) | no (no load condition) | none | 0 |
| u_resamp.inner_left | 7 | 1 | 97.9 | 56.023 | 0.065 | 0.006 | resampler.sv:165-176 | `valid2` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.inner_right | 7 | 1 | 97.9 | 56.018 | 0.059 | 0.006 | resampler.sv:165-176 | `valid2` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.offset1 | 7 | 2 | 97.9 | 67.893 | 0.059 | 0.014 | resampler.sv:102-104 | `pixel_event` (existing u_stage1_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.offset2 | 7 | 2 | 97.9 | 67.891 | 0.057 | 0.012 | resampler.sv:114-116 | `valid1` (existing u_stage2_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.out_active | 1 | 1 | 97.9 | 0.091 | 0.006 | 0.006 | resampler.sv:276-286 | `valid5` (existing u_output_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.out_angle | 8 | 1 | 97.9 | 95.888 | 0.069 | 0.005 | resampler.sv:276-286 | `valid5` (existing u_output_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.out_burst | 1 | 1 | 97.9 | 0.085 | 0.008 | 0.008 | resampler.sv:276-286 | `valid5` (existing u_output_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.out_first | 1 | 1 | 97.9 | 0.089 | 0.006 | 0.006 | resampler.sv:276-286 | `valid5` (existing u_output_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.out_valid | 1 | 1 | 100.0 | 4.012 | 0.008 | 0.008 | resampler.sv:242 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_resamp.out_value | 11 | 2 | 97.9 | 14.653 | 0.069 | 0.011 | resampler.sv:276-286 | `valid5` (existing u_output_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.outer_left | 5 | 1 | 97.9 | 48.002 | 0.041 | 0.007 | resampler.sv:165-176 | `valid2` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.outer_right | 5 | 1 | 97.9 | 47.994 | 0.038 | 0.006 | resampler.sv:165-176 | `valid2` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.product_centre_left_high | 17 | 4 | 97.9 | 43.815 | 0.131 | 0.022 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.product_centre_left_low | 15 | 1 | 97.9 | 27.571 | 0.117 | 0.006 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.product_centre_right_high | 17 | 4 | 97.9 | 44.016 | 0.130 | 0.021 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.product_centre_right_low | 15 | 1 | 97.9 | 27.434 | 0.119 | 0.006 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.product_inner_left_high | 14 | 4 | 97.9 | 42.916 | 0.103 | 0.022 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.product_inner_left_low | 12 | 1 | 97.9 | 27.720 | 0.094 | 0.008 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.product_inner_right_high | 14 | 4 | 97.9 | 42.998 | 0.108 | 0.022 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.product_inner_right_low | 12 | 1 | 97.9 | 28.002 | 0.095 | 0.008 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.product_outer_left | 17 | 4 | 97.9 | 33.346 | 0.125 | 0.024 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.product_outer_right | 17 | 4 | 97.9 | 33.610 | 0.125 | 0.023 | resampler.sv:207-218 | `valid3` (existing u_stage4_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.total5 | 15 | 6 | 97.9 | 14.653 | 0.091 | 0.032 | resampler.sv:254-256 | `valid4` (existing u_stage5_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_resamp.valid1 | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | resampler.sv:79-82 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_resamp.valid2 | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | resampler.sv:79-82 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_resamp.valid3 | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | resampler.sv:79-82 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_resamp.valid4 | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | resampler.sv:79-82 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_resamp.valid5 | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | resampler.sv:241 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_resamp.window | 66 | 12 | 97.9 | 14.638 | 0.421 | 0.065 | resampler.sv:165-176 | `valid2` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |

### Y/C separation (u_yc, rtl/yc_sep.sv)

| register | flops | hold | clk% now | maxchg% | mW | hold mW | where it loads | load condition | eligible | enable duty | saving mW |
|---|---|---|---|---|---|---|---|---|---|---|---|
| u_yc.centre1 | 11 | 2 | 97.9 | 14.653 | 0.073 | 0.011 | yc_sep.sv:87-91 | `valid1` (existing u_stage1_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.centre2 | 11 | 2 | 97.9 | 14.653 | 0.069 | 0.011 | yc_sep.sv:111-118 | `valid2` (existing u_stage2_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.inner_sum | 20 | 4 | 97.9 | 14.962 | 0.129 | 0.021 | yc_sep.sv:111-118 | `valid2` (existing u_stage2_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.line | 121 | 22 | 97.9 | 14.653 | 0.769 | 0.118 | yc_sep.sv:43-50 | `in_valid` (existing u_line_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.out_active | 1 | 1 | 97.9 | 0.091 | 0.006 | 0.006 | yc_sep.sv:143-148 | `valid3` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.out_angle | 8 | 1 | 97.9 | 95.872 | 0.079 | 0.005 | yc_sep.sv:143-148 | `valid3` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.out_burst | 1 | 1 | 97.9 | 0.085 | 0.006 | 0.006 | yc_sep.sv:143-148 | `valid3` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.out_first | 1 | 1 | 97.9 | 0.089 | 0.006 | 0.006 | yc_sep.sv:143-148 | `valid3` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.out_luma | 11 | 8 | 97.9 | 10.610 | 0.061 | 0.042 | yc_sep.sv:143-148 | `valid3` (existing u_stage3_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.out_valid | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | yc_sep.sv:73 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_yc.outer_sum | 20 | 4 | 97.9 | 16.749 | 0.132 | 0.021 | yc_sep.sv:111-118 | `valid2` (existing u_stage2_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.pair | 60 | 17 | 97.9 | 16.214 | 0.385 | 0.092 | yc_sep.sv:87-91 | `valid1` (existing u_stage1_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.tags | 66 | 24 | 97.9 | 95.886 | 0.529 | 0.149 | yc_sep.sv:43-50 | `in_valid` (existing u_line_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.tags1 | 11 | 4 | 97.9 | 95.875 | 0.092 | 0.024 | yc_sep.sv:87-91 | `valid1` (existing u_stage1_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.tags2 | 11 | 4 | 97.9 | 95.873 | 0.088 | 0.025 | yc_sep.sv:111-118 | `valid2` (existing u_stage2_gate) | no (stage valid has single-cycle gaps; no narrower condition) | 0.979 (existing gate, measured) | 0 |
| u_yc.valid1 | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | yc_sep.sv:70 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_yc.valid2 | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | yc_sep.sv:71 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |
| u_yc.valid3 | 1 | 1 | 100.0 | 4.012 | 0.007 | 0.007 | yc_sep.sv:72 | none: loads every cycle (valid pipeline) | no (under 8 flops) | none | 0 |

### ADC input (u_adc, rtl/adc_input.sv)

| register | flops | hold | clk% now | maxchg% | mW | hold mW | where it loads | load condition | eligible | enable duty | saving mW |
|---|---|---|---|---|---|---|---|---|---|---|---|
| u_adc.adc_q | 10 | 1 | 100.0 | 14.980 | 0.065 | 0.005 | adc_input.sv:179 | none: loads every cycle (pin register of adc_data) | no (no load condition) | none | 0 |
| u_adc.gate_q | 1 | 1 | 100.0 | 0.089 | 0.006 | 0.006 | adc_input.sv:200 | none: loads every cycle | no (under 8 flops) | none | 0 |
| u_adc.sample | 11 | 2 | 100.0 | 14.980 | 0.070 | 0.011 | adc_input.sv:188 | none: loads every cycle | no (no load condition) | none | 0 |

