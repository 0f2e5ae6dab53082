Runs
====

Every run that decided something, newest last. Slack is setup slack at the slow corner in func, from
placement parasitics before any timing repair (the flow repairs timing from the clock tree on). Cells are
placed standard cells, taps and scan included. Area is standard-cell area without the banks. Hold,
overflow and DRC figures need the clock tree and routing, which no run has reached yet.

=== ======================================= ======== ======== ========= ========= ======== ============
No. Run                                     RTL      Stage    WNS ps    TNS ps    Cells    Area um2
=== ======================================= ======== ======== ========= ========= ======== ============
1   port shell, floorplan and grid trial    none     place    +111.8    0         4,363    not recorded
2   four lanes, first full placement        76e4b5b  place    -31.4     -621      135,720  21,105
3   four lanes, bank registers fixed        897b1bf  place    -180.8    -23,009   136,912  not recorded
4   four lanes, slices in the middle 40%    897b1bf  place    -118.0    -17,389   136,563  not recorded
5   three lanes                             1cea39c  place    -46.1     -1,715    134,127  20,627
=== ======================================= ======== ======== ========= ========= ======== ============

Records
-------

- synthesis.rst: the first synthesis by unit and the choice of three lanes.
- placement.rst: runs 2 to 5 and the final placement.
- function.rst: bench, coverage and mutants, with the mutant flow's failure on the unmutated design.
- equivalence.rst: the equivalence check of the placed netlist.
- numerics.rst: the output accuracy against a float64 precoder, which changed the arithmetic.
