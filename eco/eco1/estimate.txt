Functional ECO 1 on the partition: estimate of the layout change

The estimate comes from the cone difference of the two synthesized netlists, taken against the
layout's own netlist before any layout stage runs (flow/eco1/cone_diff.py, log cones.log). Two
registers get a new next state (u_eq.error_up, u_eq.error_down) and three are new (u_eq.moved[0..2]).
Their new cones need 56 gates that the layout lacks, 3 buffers for layout signals whose fanout trees
are nearly full, and 3 scan flops. 83 nets of the new cones already exist in the layout and are read
where they are. 11 gates of the old cones are left without loads. Syntheses of successive copies of
the patch gave between 51 and 59 cone cells, so the bounds carry about 40% on the logic. The
estimate was written after the first trial runs of the layout stage, from the cone difference
alone. The released patch, whose two distance compares are formed side by side, needs 32 gates
in its new cones.

figure                                   cone difference   upper bound
cells added, logic and flops             62 + hold cells    85
  delay cells on new scan links          up to 3            (in the above)
  buffers and sizes from the repair      a few              (in the above)
cells added, fill cells in the gaps      about 1 a cell     170
cells added in all                                          255
cells removed, dead logic                11                 15
decaps and fillers replaced (ROWFILL_*)  about 1.5 a cell   170
cells resized (in place, layout cells)   0 to a few         10
cells moved, ROWFILL_* aside             0                  0
nets of the layout routed again          about 70           120
new nets                                 about 65           90

The nets of the layout routed again are the nets that the new cones read (one load each), the two
changed D nets, the input nets of the swept gates, the scan links, the scan enable, reset and clock
leaf nets of the new flops and the nets of resized cells, with some room for neighbours that the
router moves.
