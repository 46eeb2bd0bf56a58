Balaton-CSU release 1.2
=======================

Release 1.2 is release 1.1 with less power: the released function (the
frozen RTL with the change after closure) on release 1.1's outline and pins,
with the SRAM clocks gated in their wrappers and clock gates that synthesis
infers on the register banks that load rarely. An engine draws @EPOWER@ at
TT on the workload run (release 1.1: 42.85 mW, goal 34.0 mW) and the block
@TPOWER@ (release 1.1: 350.75 mW, goal 280 mW). The outline, ports, pins,
clock, modes, port budgets and every other limit are release 1.1's, so a
low-power engine or block is a drop-in for release 1.1's. Releases 1.0 and
1.1 stay buildable from the same commit (``make signoff-1.0`` and ``make
signoff-1.1``).

@RUN@

What 1.2 contains
-----------------

- The low-power patch (``lp/0001-sram-wrapper-clock-gates.patch``), applied
  to a copy of the patched RTL: a ``csu_clock_gate`` in each SRAM wrapper,
  enabled by the SRAM's chip enable and opened by ``scan_en`` in scan shift.
  No other RTL changes.
- Clock gates inferred by synthesis on banks of 32 bits and more (92 gates,
  2,625 flops), but not on the thresholds behind the engine registers' own
  gate, with the hints that the equivalence check takes. The scan swap puts
  their test enables on ``scan_en``.
- The engine's clock step: each SRAM's gate is found from the SRAM's clock
  pin, joins the tree one level above release 1.1's SRAM feed and drives a
  BUFx8 at the pin edge; every SRAM pin lies within 15 ps after the
  registers' mean at every corner.
- Release 1.1's engine pins, placed from a table of release 1.1's abstract
  and compared with it by ``make csu_engine_lp-pins``; release 1.1's top
  outline, engine places, channels, fences, bumps and grid.
- The plan (specification, section Low-power clocking (release 1.2)), its
  review (design review, rows P1 to P9) and the run record
  (``runs/lp_power.rst``).
- The levels ``csu_engine_lp`` and ``balaton_csu_lp`` with their
  configurations in ``signoff/``, their make rules in ``lp/lp.mk``, the
  check of the engine power that the top's configuration gives, and the
  hand-off views from ``make handoff-lp`` (the integration notes, section
  Release 1.2).

Sign-off verdicts
-----------------

@VERDICTS@

Power by class
--------------

From the power checks of the whole runs, read by
``scripts/power_breakdown.py``. The SRAM figures rest on the SRAMs' Liberty
models and the specification's estimates, so every figure is an estimate.

@POWER@

Figures
-------

@FIGURES@

Listed misses and known limitations
-----------------------------------

@MISSES@
