Hold buffers
============

Netlist of the release (``build/synth/frc.v``), flow of 4b49a43 with the
changes below. Each try ran the stages from ``09_cts`` on the release's
``08_repair.odb`` in a scratch folder on 4 threads; the kept change then ran
``make gds TOOL_THREADS=4`` in ``build/flow`` and gave the same figures as
its try (xH). The counts come from ``runs/hold_classes.py`` on the routed DEF
and the cell counts from ``runs/cell_count.py``.

Cause
-----

The release layout has 9,142 hold buffers, all named ``hold<N>`` by the
hold repairs. By class:

=============================  ========
class                          buffers
=============================  ========
scan link, one leaf            4
scan link, across leaves       2,987
functional                     5,665
port (from an input)           429
other                          57
=============================  ========

Of the 30,518 scan links, 2,686 join flops on different clock leaves, and
2,038 of those carry a buffer. The reorder after the tree put a stretch's
leaf groups in the order in which the chain first met them, so two groups
in a row mostly hung on leaves whose clock paths part near the root. The
early and late derates then act on most of the 300 ps tree, which a link
with no logic cannot absorb, whichever leaf is later.

Most of the other buffers were padding. At global route the hold repair
found 9 ends below 0 ps and put in 2,577 buffers, and the routed repair
found 25 and put in 1,532, to reach the margins of 3 and 8 ps.

Changes
-------

- The reorder puts a stretch's leaf groups in depth-first order of the
  clock tree, children in the order first met, so that most links join
  sibling leaves (``flow/scan_reorder.tcl``). Chains keep their members,
  lengths and lockup latches.
- Hold repair at global route mends only the ends that miss its margin
  (``-hold_missed_only``), and the routed repair pads on extracted wires.
- The routed repair's margin is 6 ps instead of 8 (``eco_hold_margin``).

Results
-------

Hold buffers by class in the final DEF (at the end of ``10_groute`` for A):

====  =========================================  ======  ======  ======  =====  =====  =====
try   change                                     scan 1  scan x  funct.  port   other  all
====  =========================================  ======  ======  ======  =====  =====  =====
r10   release                                    4       2,987   5,665   429    57     9,142
A     delay cells free for hold repair           0       2,464   4,613   175    42     7,294
B     tree order                                 9       466     5,858   427    1      6,761
F     B, missed ends only at global route        10      369     5,544   477    2      6,402
G     F, delay cells free in the routed repair   10      479     5,742   424    1      6,656
H     F, routed margin 6 ps (kept)               0       302     5,286   461    0      6,049
I     H, missed ends only at the tree too        1       293     5,210   453    3      5,960
====  =========================================  ======  ======  ======  =====  =====  =====

==============================  ==========  ==========  ==========
figure                          r10         H (kept)    I
==============================  ==========  ==========  ==========
hold buffers                    9,142       6,049       5,960
standard cells                  103,767     100,408     100,323
standard-cell area              18,657 um2  18,367 um2  18,368 um2
wire length at global route     1,526 mm    1,552 mm    1,551 mm
setup slack, flow, finish       +40.01 ps   +42.23 ps   +48.20 ps
hold slack, flow, finish        +10.19 ps   +8.52 ps    +8.28 ps
==============================  ==========  ==========  ==========

Sign-off timing of H (``signoff run signoff/frc.toml --only timing --out
build/so-timing-1``) passed electrical (13 of 13), parasitics (3 of 3),
slack (36 of 36) and corners (11 of 11). Its last part, an audit of the
slow corner, had not ended when this was written, so the run has no
``report.json``. The slacks below come from its ``timing/func/*/sta.tsv``:

==============================  ==========  ==========
figure                          r10         H
==============================  ==========  ==========
setup slack, func, SS           +38.0 ps    +40.2 ps
hold slack, func, FF            +9.9 ps     +8.2 ps
==============================  ==========  ==========

Try I was not taken to sign-off.

Freeing the kit's delay cells (HB1xp67 to HB4xp67) for the tree's hold
repair cut its buffers from 4,722 to 3,339 (HB1 2,177, HB2 829, HB3 260,
HB4 95), but setup at global route fell to -9.11 ps on paths in banks 5
and 2, the worst from a memory's read output (try A), so it was dropped. In
the routed repair, which repairs setup and hold together, the freed cells
also replaced 232 port input buffers and a slew buffer, and the count rose
(try G). On top of B, a clock skew limit of 25 ps instead of 40 ps added 730
tree buffers and 1,687 hold buffers at the tree (try E, run to global route
only).

Open points
-----------

- The goal of 4,571 hold buffers is not met. Functional paths now hold most
  of them (5,286), 3,275 of them on logic into register data inputs and
  669 on memory inputs. Their cause was not traced path by path.
- The goals of 98,500 standard cells and 18,100 um2 are not met.
- Wire length at global route rose by 1.7%.
- Clock-pin slew at TT and the clock checks are not part of ``--only
  timing`` and were not run. The tree itself is unchanged (2,796 buffers).
- The whole sign-off, ``make checks`` (scan shift included) and ``make
  eq-final`` were not run on the kept layout.
