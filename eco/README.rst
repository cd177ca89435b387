ECOs
====

A change asked for after a release is made here as a script on that release's routed database,
with any RTL or test change as a patch that make applies to a copy, and a sign-off configuration
of its own with the same limits and a ``[frozen]`` table. The frozen sources stay as they are, so
``make`` still rebuilds the released database underneath.

Release 1.3 is the base for a metal-only ECO. Its layout holds spare-cell islands (Hoarfrost-FRC
plan, Spare cells): every instance named ``spare_*`` is FIXED, its inputs are on tie nets named
``spare_<region>_<island>_tied_<n>``, and its outputs are open. A metal-only change cuts spare
inputs from their ties, connects them and the spare outputs to the logic, and routes the changed
nets. Every base layer, placement included, must then be unchanged, which the ECO's ``[frozen]``
table holds (ports, pins, outline, clock tree and placement, with no cell added or removed).

Release 1.2's ECO (per-counter clears and INFO's REVISION, 27 new cells on release 1.1) was
``eco1.tcl`` with ``rtl.patch``, ``tb.patch`` and ``model.patch``, and ``signoff/frc_eco1.toml``.
Those files are in commit f298ef0. Release 1.3 carries that change in ``rtl/``, ``tb/`` and
``model/``, so they have left this folder. The router's own commands for an ECO's edits and routing
stay in ``tools/eco_hooks.tcl``.
