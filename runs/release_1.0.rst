Release 1.0: the runs
=====================

The runs that decided release 1.0 (``doc/release_1.0.rst``), in the order
they ran, failed ones included. Figures of the layouts are in the project
note (Balaton-CSU release 1.0, section Targets and results) and in the ECO
run record.

Frozen check of the ECO'd top, tried again
------------------------------------------

``signoff run signoff/balaton_csu_eco.toml --only frozen`` with sign-off
1.6d, on the working build of commit d97704f, stopped as before:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself [open: tool: ...]

A trial copy of the configuration (not committed) with the frozen top's
database as ``frozen.start`` failed on the database itself:

.. code-block:: text

   error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The ECO'd top's database is the frozen one byte for byte too, so no start
file can differ from it. The pending row stays, with this try in its
reason.

The same call was made once more with sign-off 1.6d on the working build of
commit 5aba12e, during the work on release 1.1, and stopped the same way
(``OPEN  frozen  0 of 1 items passed, 5 s``). It was made again with
sign-off 1.6d on the working build of commit 1fb84d7, after release 1.2's
release run, and stopped the same way (``OPEN  frozen  0 of 1 items passed,
9 s``, "frozen.start is the final layout itself"). After release 1.3's
release run it was made once more with sign-off 1.6d on the working build of
commit 8ebcbe7, with the same stop (``OPEN  frozen  0 of 1 items passed,
9 s``). After release 1.4's release run it was made again with sign-off
1.6d on the working build of commit 886889c, with the same stop (``OPEN
frozen  0 of 1 items passed, 9 s``, "frozen.start is the final layout
itself"). Once more with sign-off 1.6d, on a new machine, on the working
build of commit e3da1b3 (the locked limits copied again, with the size
check's bar at the limits' cells; release 1.0's layouts rebuilt there by
``make balaton_csu-eco``), with the same stop (``OPEN  frozen  0 of 1 items
passed, 3 s``, "frozen.start is the final layout itself"); ``make
balaton_csu-eco-unchanged`` in that build passed ("the DEF and netlist of
build/eco/balaton_csu are the frozen top's").

First release call, commit 1fbe435 (failed)
--------------------------------------------

``make signoff`` on a clean checkout of 1fbe435, in an empty build folder,
with the whole runs of the frozen engine, the frozen top and the ECO'd
engine given both ``--release`` and ``--record``. The sign-off command
refused both engine runs before any check ran, and ``make`` stopped the two
halves with the tops not run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's checks of the same call passed (flat timing, clock slew, scan
shift, four-state runs, floorplan and scan checks of both engines, the ECO's
area and equivalence, the unchanged top, the proofs). Commit 1aee30d gives
the release runs ``--release`` alone; ``SIGNOFF_BARS=--record`` writes the
record in runs of their own. ``make handoff handoff-check`` in the build
folder of this call built and read back the 27 hand-off files.

Release call, commit 1aee30d
----------------------------

``make signoff`` on a clean checkout of 1aee30d, in an empty build folder:
2 h 47 min, exit 0. The layouts, views and GDS of both engines and of the
top are those of ``make signoff`` of 18e89b3 and ``make signoff-eco`` of
855b9ef byte for byte (sha256 compared). Last lines of the four whole runs:

.. code-block:: text

   SIGNOFF PASS csu_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS csu_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS balaton_csu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN balaton_csu_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults, record

Items from the reports (``report.json`` of each run):

.. code-block:: text

   csu_engine      slack hold/func/FF pass 0.014014 ns, u_regs.thresholds[18][12]/QN to u_regs.thresholds[0][4]/SI
   csu_engine      ir drop/VSS pass 0.48514 % (at most 0.5), 3.4 mV at clkbuf_sram_u_tmpl_a_u_macro
   csu_engine      record setup_slack_ns pass 0.035218, recorded as 0.035218 (within 0.0189)
   csu_engine_eco  slack hold/func/FF pass 0.011336 ns, u_result.second_threshold_x[11]/QN to u_result.second_threshold_x[10]/SI
   csu_engine_eco  clocks slew/func/TT pass 35.654 ps (at most 60); 0 of 7827 pins over
   csu_engine_eco  frozen outline pass 0 changes; frozen placement pass 0 changes
   balaton_csu     slack setup/func/SS pass 0.039819 ns, out_ready to u_merger/out_data[45]/D
   balaton_csu     ir drop/VSS pass 1.4566 % (at most 2), 10.2 mV at u_engine4
   balaton_csu_eco ir drop/VDD pass 1.3673 % (at most 2), 9.57 mV at u_engine1 (43.01 mW per engine)
   balaton_csu_eco ir drop/VSS pass 1.4627 % (at most 2), 10.2 mV at u_engine4
   balaton_csu_eco frozen run error frozen.start is the final layout itself

The ECO'd top's plain run wrote its rows of ``runs/signoff.csv``, committed
after the call. ``make handoff handoff-check`` in the same build folder
built and read back the 27 hand-off files.

Proofs on the patched RTL, commit 07fd607
-----------------------------------------

The first runs of the frozen proof files on a scratch copy of the patched
RTL decided the third ECO patch:

- ``projection_gate.sby`` did not elaborate: the miter's ``.*`` found no
  connection for the new ports ``saturation`` and ``held_full_seen``.
- With the ports added and ``held_full_seen`` compared, the induction of
  ``open_gate`` failed (base case passed) on that compare, until
  ``full_seen`` and ``map_full`` joined the register equalities.

``make proofs-eco`` in the working build of 07fd607 then proved
``result_sequence`` (original, m19, m105), ``result_divisor`` (original,
m97) and ``projection_gate`` (``open_gate``), and the broken copies
``step8``, ``shift_only`` and ``no_release`` failed, as they must.
