RTL freeze
==========

The RTL is frozen at commit 099c8b3, the last commit that changed ``rtl/``.
The tile's RTL has not changed since commit 0d5d158,
and the top's since 099c8b3, which tied bit 7 of the configuration target into
tiles 1 to 7.

The reports that stand behind the freeze:

=================================================  ==========================================
Report                                             Result on the frozen RTL
=================================================  ==========================================
Tile sign-off (``stripe-signoff-3``)               SIGNOFF PASS, 28 checks
Benches, both levels                               12 of 12 runs pass at each level
Coverage, both levels                              100% of lines and branches
Mutants                                            30 of 30 and 19 of 20 (tile), 30 of 30 and
                                                   17 of 20 (top)
Four-state reset check, both levels                no unknown control output after reset
Flat timing across the hierarchy                   boundaries met at SS and FF in both modes
=================================================  ==========================================

From here on, a change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, named in its commit message, and CI runs coverage
beside the benches and mutants.
