r02: first full pass to GDS and first whole sign-off
=====================================================

The first full pass took the three-lane RTL from synthesis to a final GDS
with seal ring and density fill in about nine minutes on eight threads
(``make gds``), and ``signoff run signoff/abaya_bf.toml`` ran whole on it
(about 51 minutes, most of it in DRC).

=========================  ==================================
Figure                     Value
=========================  ==================================
synthesized cells          41,289 (38,816 without buffers)
core, die                  1,859.5 um square, 2,586 um square
utilization (routed)       54.9% (target 53%)
setup slack, slow corner   +0.383 ns (func)
hold slack                 +0.075 ns
router violations          0
antenna violations         0
spares                     1.52%, farthest flop 221 um
decap                      58.7% of core row area
=========================  ==================================

The sign-off run gave 16 passes. What failed, and why:

* ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``,
  ``ir`` and ``macros`` did not run, because the configuration named the
  input pad's LEF without a model or Liberty view. The pad and the bond pad
  now have views under ``views/``.
* ``sdc``: the ADC and ring ports were timed against the mean register
  arrival, while the specification budgets them against the clock pin.
  They now name the pad clock directly; a later run passes ``sdc``.
* ``crossings``: no crossing was listed. Every crossing now has its scheme
  and reason; a later run flagged the chip node's answer flop, which took
  the ring-side command without a qualifier, and that RTL is fixed.
* ``drc``: 396 markers, all Pad.fR (exit length at the bond pads), and
  ``lvs``: the bond pad's LEF pin had no Metal2 in its GDS. The GDS held a
  bond pad drawn by the kit's script while the layout used the flow
  platform's LEF. The flow now streams the platform's bond pad GDS, which
  matches that LEF, so sign-off treats it as the kit's.
* ``record``: ``runs/signoff.csv`` has not been written yet.

The routed utilization is 54.9% against the 53% target. The outline that
gives 53% on this routed design is (983,273 + 915,668) / 0.53 =
3,582,900 um2, a square core of about 1,893 um, to be fixed at RTL freeze.
