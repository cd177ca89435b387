Release 1.2 ECO
===============

Release 1.2 is release 1.1's routed database with one register-map change put in as an ECO: bits 1
to 10 of COUNTER_CLEAR each clear one counter, and INFO reads REVISION 1 in bits 11:8 (Hoarfrost-FRC
interface, Registers; Hoarfrost-FRC plan, Release 1.2). The frozen RTL, constraints and flow scripts
are not touched, so ``make`` still rebuilds release 1.1's database, and the ECO runs on top of it.

Files
-----

==================  ==========================================================================
file                contents
==================  ==========================================================================
``rtl.patch``       the change in ``frc_csr``: a clear for each counter and the REVISION field
``tb.patch``        the bench for release 1.2 (tb/README.rst, Release 1.2 bench)
``model.patch``     the reference model for release 1.2
``make_src.py``     writes the patched copy of ``rtl/``, ``tb/``, ``model/`` and ``sim/`` into
                    ``build/eco/src`` and its ``design.json``
``eco1.tcl``        the ECO on the routed database
``picture.tcl``     the picture of the ECO's cells for the run record
``eco.mk``          the make rules, included by the top Makefile
==================  ==========================================================================

The ECO
-------

``make eco`` reads the frozen flow's ``build/flow/final.odb`` and writes ``build/eco/layout``:
the database (``final.odb``, also as ``12_finish.odb`` for the view scripts), DEF, GDS, the
netlist without taps and fill, SPEF, and the reports ``eco.rpt`` and ``eco_timing.rpt``. It works
by query, in this order:

- The shared clear of the counters (core reset or a clear of every counter) is the one net that,
  behind buffers and inverters, reaches the clock gate enable of all ten counters. The buffers and
  inverters under it are its tree, and each leaf pin must feed exactly one counter, else the ECO
  stops.
- The gate that clears every counter is the AND behind the clear's OR that holds bit 0 of the
  write data. Its other inputs give a commit to COUNTER_CLEAR, which a new AND4 takes.
- Each counter gets a NOR2 of its data bit and byte strobe (both read inverted from the scan
  flops' QN) and an AO21 that ORs the shared clear with commit and select. The tree's strong
  inverters are reconnected as the counters' inverted clears, the nearest one to each counter,
  and a counter left without one gets a new INVx4. A buffer of the tree drives the commit to the
  ten AO21s, another stays on the shared clear, and two small inverters are left in place without
  loads, because the ECO removes no cell.
- INFO bit 8 is the read data register's old input ORed with a decode of read address 0x3C and
  the cfg reset not seen (two NOR2, an AND5 and an OR2).
- Every start cell is locked. Each new cell goes to the free sites nearest the centre of the cells
  on its nets, where only fill stands now, and the fill under it is removed. The nets whose pins
  changed are routed again, fill goes back into the gaps, and the router's rule check, the wiring
  check and the antenna check run on the result.

The router's own commands for the routing step are in ``tools/eco_hooks.tcl``.

Reference and checks
--------------------

``make eco-synth`` synthesizes the patched copy with the frozen synthesis script into
``build/eco/synth``, which is sign-off's reference for the change, and ``make eco-eq-final``
proves the ECO's netlist equal to the patched RTL. ``signoff/frc_eco1.toml`` signs the ECO off
with the locked limits, the patched design and bench, and a ``[frozen]`` table against release
1.1's routed layout. ``make eco-checks`` runs the layout's own checks on the ECO's layout, and
``make lef-pins`` holds release 1.2's abstract to release 1.1's pins.
