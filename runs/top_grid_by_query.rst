Top: M8 straps placed from the engines' pin shapes
==================================================

The top's IR check feeds each engine's 42.76 mW at the middle of each of its
M5 supply straps. That is 24 straps per rail, or about 2.5 mA each. The
current then runs along the 0.12 um strap (3.9 ohm/um) to the nearest via
stacks from M8. With the committed grid (0.6 um M8 straps every 2.4 um per
rail, anchored on the row channel) the nearest VDD stack lay 1.05 um from
the middle and the nearest VSS stack 0.15 um. The current file of the third
whole run shows how much of the drop sits on that short piece of strap. On
a VDD strap of ``u_engine1`` the segment from the middle down to the stack
at 193.94 um carries 1.13 mA over 1.27 um, which is about 5.5 mV of the
13.4 mV:

.. code-block:: text

   M5,211.9800,193.9380,M5,211.9800,195.2100,1.129e-03
   M5,211.9800,195.2100,M5,211.9800,196.0260,1.358e-03

In a trial with bands of 0.44 um straps (1.46% on VSS), setting one
resistance near zero left 0.14% for M5, 0.85% for V5 to V7, 0.91% for M9
and 1.21% for M8. The engine strap and the stacks near its middle are the
largest part, and the M9 path to the bumps comes next.

Fix
---

``flow/balaton_csu/pdn.tcl`` now reads the middle of every engine strap from
the engine's own M5 pin shapes (the master's MTerms and MPins), placed by
each instance's transform, so the mirrored south row is read as placed. The
engines of each row share one middle, 62.909 um and 195.21 um, and a strap
that lies off its row's middle by more than a narrow strap stops the flow.
At each middle the script draws a band of ten narrow M8 straps, 0.40 um wide
at 0.04 um spacing, which alternate between the rails. VDD starts 0.02 um
above the middle and VSS ends 0.02 um below it. Straps under 0.5 um need
only 0.04 um of spacing, so each rail gets a stack within about 0.04 um of
every strap middle and another stack every 0.88 um along the strap. Outside
the bands the 0.6 um straps stay at about 2.4 um per rail. Each span between
bands is filled edge to edge (0.60 to 0.64 um spacing), so the regular
straps next to a band stand 0.6 um from it. The band's width, spacing, strap count and clearance are
set in the POWER GRID lines of ``flow/balaton_csu/setup.tcl``. After pdngen
the script checks that each of the 384 engine straps has a stack of its own rail within
0.1 um of its middle. Both checks were seen to fail on bad input: a
tolerance of 0.005 um stopped the flow on the 7 nm spread of the VSS
middles, and a band moved up by 0.5 um left 232 straps without a stack.

The bands are 4.36 um tall in the middle of each engine row. The word and
record buses cross the engines on M6 within about 6 um of the row channel
and on M7 near the engines' west and east edges (routed DEF of the third
run), so the new stacks stay off their tracks. Over the engines the routed
M6 length went from 38,747 to 38,666 um (27,565 and 27,993 um of it within
6 um of the channel), and 12.5 um lies inside the bands, against 30.6 um at
the same places before. The router converged to zero markers as before
(1,862 after its first pass, against 1,815 on the rebuilt committed grid).

Trials
------

We first ran the check's own IR script on the pdn stage's DEF, with each
engine's 42.76 mW and no cell power. On the committed grid it
read 1.91% and 1.64%, the same as the check. The trials below were read that
way, with ten narrow straps a band unless noted. The second row moves the
regular grid so that each middle falls in a gap. In the third and last rows
the regular straps stood 1 um from the band, and in the others they are
placed as in the final script.

.. list-table::
   :header-rows: 1

   * - M8 at the strap middles
     - VDD drop
     - VSS drop
   * - Committed grid
     - 1.91%
     - 1.64%
   * - 0.6 um straps, middle in the gap between VDD and VSS
     - 1.80%
     - 1.99%
   * - Narrow 0.44 um straps, six
     - 1.38%
     - 1.49%
   * - Narrow 0.44 um straps
     - 1.35% to 1.45%
     - 1.48% to 1.53%
   * - Narrow 0.40 um straps, six
     - 1.42%
     - 1.52%
   * - Narrow 0.40 um straps
     - 1.36%
     - 1.45%
   * - Narrow 0.40 um straps, fourteen
     - 1.37%
     - 1.47%
   * - Narrow 0.44 um straps, 0.08 um spacing
     - 1.49%
     - 1.59%

The solver gives each stack a single node at its centre. With 0.44 um
straps, a shift of the band by 1 nm decided whether the middle node fed the
nearest stack directly or through 0.24 um of strap, and moved the reading
by 0.1%:

.. code-block:: text

   M5,211.9800,195.2100,M6,211.9800,195.4500,7.984e-04    band at 195.210 um
   M5,211.9800,195.2100,M5,211.9800,195.4510,1.397e-03    band at 195.211 um

With 0.40 um straps the reading did not move for shifts of 1 and 5 nm, so we
took 0.40 um. Two things failed on the way. pdngen dropped, with a warning
at most, a narrow strap added within 0.54 um of a regular one, and most
straps of one rail when each strap came from a command of its own, so the
bands keep 0.6 um of clearance and each command draws whole pairs. The first layout anchored the
regular straps on the row channel, and the ends of odd spans left gaps of
2 um beside the bands (1.46% and 1.52%).

Results
-------

The rebuilt and the new layout come from the flow of commit d525aea, with
the engine views and the top netlist of the third run's build and
``signoff/balaton_csu.toml`` unchanged. M9 is unchanged, so the bump sources
still lie on its straps.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop (margin to 2.0%)
     - VSS drop (margin to 2.0%)
     - Router markers
     - Setup (func SS)
     - Hold (func FF)
   * - Committed grid, third whole run
     - 1.91% (0.09)
     - 1.64% (0.36)
     - 0
     - +88.7 ps
     - +9.8 ps
   * - Committed grid, rebuilt
     - not read
     - not read
     - 0
     - +27.1 ps
     - +11.1 ps
   * - Bands at the strap middles
     - 1.36% (0.64)
     - 1.45% (0.55)
     - 0
     - +59.9 ps
     - +9.4 ps

.. code-block:: text

   drop/VDD pass 1.3593 % (at most 2), 9.51 mV at u_engine1 (214.68, 195.21)
   drop/VSS pass 1.4547 % (at most 2), 10.2 mV at u_engine4 (75.576, 62.908)
   routing rules pass 0 violations
   setup/func/SS pass 0.059937 ns (at least 0), out_ready to u_merger/out_data[44]$_DFFE_PP_/D
   hold/func/FF pass 0.009387 ns (at least 0), u_distributor/dist_data[31]$_DFFE_PP_/QN to u_ingress/fifo_data[2][96]$_DFFE_PP_/SI

The drops of the third run's layout were read again in
``build/signoff/ir0``, and those of the bands in ``build/signoff/ir2``,
which also passed routing (no opens or shorts) and grid. Slack of the bands
was read in ``build/signoff/slack2``, and of the committed grid rebuilt from
the floorplan in a second working copy in ``build/signoff/slack0``. The
rebuilt layout's markers are the router's own count. VDD is now the better
rail at 0.64 points of margin, and VSS, whose bumps lie farther from the
south row's middle, is the worse at 0.55.

Setup moves by tens of picoseconds from one layout to the next. The flow is
repeatable: the committed grid, rebuilt twice, gave the same floorplan, grid
and placement, and +22.9 ps in the flow's own final report both times. The rebuilt committed
grid gave +27.1 ps at sign-off and 1,294 hold buffers at the clock stage,
where the third whole run had +88.7 ps and 939, so that run's layout came
from inputs other than those committed. We did not trace which. In every
layout the worst setup path runs from ``out_ready`` into the merger's output
buffer, and in the new one it passes a hold buffer that the repair on the
global routes put on ``out_ready`` (26 ps).

Open
----

- ``signoff/pending`` still lists ``balaton_csu:ir:drop/VDD``, and the ir
  check fails on that row until it is removed.
- The flow has changed since commit d525aea (placement, clock and routing
  scripts), so the figures above must be read again on a build of the
  current flow.
- The sign-off DRC check was stopped after 12 of its 307 windows, because
  beside another whole run it would have taken about three and a half
  hours. We ran the same deck on the 16 of those windows whose M8 reaches
  the bands, and counted the markers as the check does. All of them lie in
  rules that stock blocks break too (among them 135 of M8.S.6 and 96 of
  M8.S.8), so none would be judged. The other windows were not checked.
- The engine's own run feeds its straps at their pins, not at the top's
  stacks, so the move of stacks towards the middles is not seen there.
