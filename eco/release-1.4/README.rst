ECOs
====

A change asked for after a release is made here as a script on that release's routed database,
with any RTL or test change as a patch that make applies to a copy, and a sign-off configuration
of its own with the same limits and a ``[frozen]`` table. The frozen sources stay as they are, so
``make`` still rebuilds the released database underneath.

Release 1.4 is a metal-only ECO on release 1.3. It adds CONTROL bit 2 (FREEZE), which stops the
counters counting events, and raises REVISION to 2 (Hoarfrost-FRC interface, Registers; Hoarfrost-FRC
plan, Release 1.4). Every cell, fill included, keeps its master and place, so only the metal and the
cuts up to M5 change, and M6, M7, V5 and V6 keep release 1.3's shapes as well.

Files
-----

==================  ==========================================================================
file                contents
==================  ==========================================================================
``rtl.patch``       FREEZE in ``frc_csr``: the control register's third bit, the counters'
                    clock gate enables, read bit 2 and REVISION 2
``tb.patch``        the bench for release 1.4 (tb/README.rst, Release 1.4 bench)
``model.patch``     the reference model with FREEZE, and its tests
``make_src.py``     writes the patched copy of ``rtl/``, ``tb/``, ``model/`` and ``sim/`` into
                    ``build/eco/src`` and its ``design.json``
``eco2.tcl``        the ECO on release 1.3's routed database
``picture.tcl``     the picture of the used spares and changed nets for the run record
``eco.mk``          the make rules, included by the top Makefile
==================  ==========================================================================

The ECO
-------

``make eco`` reads release 1.3's ``build/flow/final.odb`` and writes ``build/eco/layout``: the
database (``final.odb``, also as ``12_finish.odb`` for the view scripts), DEF, GDS, the netlist
without taps and fill, and these reports:

==================  ==========================================================================
file                contents
==================  ==========================================================================
``eco.rpt``         the spares used with their distance and use, every pin moved, the changed
                    nets, and the router's marker, wiring and antenna counts
``eco_timing.rpt``  worst slacks and the paths through the used spares at SS and FF
``eco_clock.rpt``   arrival, slew and load of the control register's clock before and after
``spares_used.txt`` the used spares by name, which the own checks read
``scan_chains.txt`` the chains after the re-stitch, in the flow's chain file format
``registers.txt``   the spare flop that holds FREEZE and its register, for the proof
==================  ==========================================================================

The script finds its objects by query and stops when one is not as it expects:

- The FREEZE flop is the spare SDFHx1 nearest the control register's clock gate, and it takes that
  gate's output as its clock. Its D is a spare AO22 of the write strobe, its inverse, the inverted
  write data bit 2 and its own QN, and a spare NOR2 with the core reset. A spare INVx2 gives FREEZE
  for the counter gates.
- Each counter's clock gate enable is a NAND2 of its clear and its event, both active low. Where the
  event's net has no wire on M6 or M7, the NAND2 takes ``event_n | freeze`` from an AO21 with both A
  inputs on FREEZE, or from an OR4 with two inputs left on the tie. Otherwise the clock gate takes
  ``(enable & !freeze) | clear`` from an AO21, with the clear from a NOR2 whose two inputs are joined.
- Read bit 2 takes CONTROL's new term through a spare OA21 on one input of its AND5. Read bit 8's
  INFO term leaves its AND5 by joining that input to another input of the gate. Read bit 9 takes the
  INFO term through a spare AND4 on its last gate's B input, or, where that net has wires on M6 or
  M7, through a spare INVx2 and NAND2 behind the gate.
- FREEZE is cut into the chain of the control register after its last flop. The flop nearest the
  end of that chain whose scan nets have no wire on M6 or M7 moves to the head of the shortest chain
  that starts nearest to it. FREEZE's SE comes from a spare BUFx4 on the nearest full ``scan_en``
  buffer's output, which hands it two of its loads.
- Spares come from the west strip within 60 um. A spare input leaves its tie net when it is used,
  and the inputs that a gate does not need stay on the tie.
- No net that the ECO changes may have had wires on M6, M7, V5 or V6, and every changed net is
  routed again on M2 to M5. Nothing is placed: the script fails if any cell's master or place
  differs from the start.

The router's commands for the layer range and the edit session are in ``tools/eco_metal_hooks.tcl``
and ``tools/eco_hooks.tcl``.

Reference and checks
--------------------

``make eco-synth`` synthesizes the patched copy with the frozen synthesis script into
``build/eco/synth``, which is sign-off's reference for the change, and ``make eco-eq-final`` proves
the ECO's netlist equal to the patched RTL. In the proof's copy the FREEZE flop takes its register's
name (``registers.txt``): under the spare's name the proof found no pairing of the registers and
ended undecided after 12 minutes. ``signoff/frc_eco2.toml`` signs the ECO off with the locked
limits, the patched design and bench, and a ``[frozen]`` table against release 1.3's routed layout.
``make eco-checks`` and ``make eco-checks-faults`` run the layout's own checks on the ECO's layout
with its chain file and list of used spares, ``make eco-flow-check`` the floorplan check, and
``make eco-bench-random-start`` the patched bench's reset runs on its routed netlist.

Release 1.2's ECO (per-counter clears and INFO's REVISION, 27 new cells on release 1.1) was
``eco1.tcl`` with its own patches and ``signoff/frc_eco1.toml``, in commit f298ef0. Release 1.3
carries that change in ``rtl/``, ``tb/`` and ``model/``.
