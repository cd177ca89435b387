Earlier ECOs
============

Releases 1.2 and 1.4 were made as ECOs on the routed database of the release before them. Release
1.3 folded release 1.2's change into the sources and laid the block out anew, and release 1.5 did the
same with release 1.4's, so the present layout uses neither ECO. Their scripts, patches and sign-off
configurations are kept here as they ran. Neither make nor CI reads these folders.

==================  ========  ===========================================================================
folder              commit    ECO
==================  ========  ===========================================================================
``release-1.2``     f298ef0   per-counter clears in COUNTER_CLEAR and INFO REVISION 1, by new cells on
                              release 1.1's routed database (``eco1.tcl``)
``release-1.4``     c0652a6   FREEZE (CONTROL bit 2) and REVISION 2 on spare cells, metal only, on
                              release 1.3's routed database (``eco2.tcl``, with the route hook
                              ``tools/eco_metal_hooks.tcl``)
==================  ========  ===========================================================================

Each ran from a checkout of its commit, where its files stand directly under ``eco/``, its sign-off
configuration (``frc_eco1.toml``, ``frc_eco2.toml``) under ``signoff/``, and its make rules are
included by the top Makefile. The README of each folder describes the ECO as it was then.
