Run record PW2: the partition's power at the workload, attempt by attempt
========================================================================

Each run laid the partition out from the RTL through routing and finish with
the flow of its tree (a few minutes), then ran sign-off's ``power`` and
``timing`` groups alone (``signoff run signoff/vdec_channel.toml --only
power,timing``, typical corner for power, the workload's activity). The goal
is 25.1 mW (``signoff/vdec_channel.toml``), 20% under release 1.4's 31.4 mW
(R9). The estimate before any RTL change is run record PW1 (about 28.7 mW).

=======  ==================================================  =======  =======  ==========  =======  =======  =======
run      tree                                                power    clock    sequential  setup    hold     clock
                                                                                                             slew
=======  ==================================================  =======  =======  ==========  =======  =======  =======
PW2a     ECO 1 folded in, no new gate (commit af6803d)       32.48    9.15     19.30       +0.612   +0.103   62 ps
PW2b     attempt 1: ten gates by the plan's rules            29.31    8.07     17.32       +0.577   +0.107   58 ps
         (c97aaf7 with e13e0aa)
PW2c     attempt 2: PW2b with a tree of inverters only       29.70    8.44     17.28       +0.336   +0.078   56 ps
PW2d     PW2b with leaf clusters at most 40 um across        32.18    10.96    17.36       +0.581   +0.100   45 ps
PW2e     attempt 3: PW2b with leaves aimed at a 123-ps       28.45    7.33     17.28       +0.548   +0.121   67 ps
         slew (``-load_ratio 0.8``)
PW2f     PW2b with leaves aimed at a 154-ps slew (1.0)       28.64    7.55     17.25       +0.509   +0.111   69 ps
PW2g     PW2e with the spare cells (fe3896c)                 29.19    7.71     17.60       +0.542   +0.115   68 ps
=======  ==================================================  =======  =======  ==========  =======  =======  =======

Power in mW; setup and hold in ns, the sign-off figures of those groups; clock
slew at the typical corner. PW2a's 32.48 mW against R9's 31.4 mW is the same
RTL laid out afresh (R9 kept release 1.3's placement with the ECO on it): its
tree came out with 9.15 mW of clock power against 8.3 mW.

Attempt 1, the plan's gating rules (PW2b). Ten gates over 393 flops (run
record PW1) took 3.17 mW off, against 2.98 mW estimated: flops 1.98 mW and the
tree 1.08 mW. The 747 holding flops of the equalizer, demodulator, resampler,
Y/C separation and ADC input have no load condition in the RTL, so the rules
give them no gate.

Attempt 2, the tree's own cells (PW2c). In PW2a the tree's buffers and
inverters drew 4.0 mW of internal power and 4.9 mW of switching power on
their nets (22.6 pF: the flops' clock pins about half of it). Inverters of the
same drive draw less internal power than buffers, so a tree of inverters only
was tried on PW2a (32.58 mW, no gain) and on PW2b: it came out with 106 mm of
clock wire against 94 mm, and 0.39 mW more.

Leaf cluster span (PW2d). Shorter leaf wires were tried with clusters at
most 40 um across: the tree needed many more leaves, and power rose by
2.9 mW. Dropped.

Attempt 3, slower leaf edges (PW2e). The tree aims its leaves at the
libraries' 92 ps at the registers, while sign-off allows 150 ps at the
typical corner. At 123 ps the leaves are fewer and smaller: 0.86 mW less, with
the clock slew at 67 ps at typical. A 154-ps aim (PW2f) gave no further gain,
since the leaves are already held to eight sinks by the fanout limit, and
setup fell by 40 ps. The flow keeps 123 ps (``cts_load_ratio`` in the
partition's settings).

The spare cells (PW2g) add 0.74 mW: 50 spare flops on the tree with their leaf
share, and the leakage of 700 tied logic spares.

Best figure: 28.45 mW without spares and 29.19 mW with them, against the goal
of 25.1 mW. Cause: half the holding flops hold because the workload's data
holds, not on a load condition, and the plan's rules give such groups no gate;
the other half gave what the estimate said. The release's own figure is its
sign-off run's (R10). The goal stays in ``signoff/vdec_channel.toml`` and its
miss is listed in ``signoff/pending``.
