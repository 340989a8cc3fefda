.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The runs are
listed in the following table. Slacks are at SS for setup and the worst
corner for hold; a dash marks a figure that the run did not reach.

====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
Run   Level     Stage reached   WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Cell area um2  Record
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
1     dpd_lane  synthesis       -59         -8,900     .          .         .      3,909          r01_first_synthesis
1     dpd_top   synthesis       -235        -89,139    .          .         .      (with macros)  r01_first_synthesis
2     dpd_lane  placement       +18.3       0          .          0         .      .              r02_first_placement
2     dpd_top   placement       -3.8        -3.8       .          0         .      .              r02_first_placement
3     dpd_lane  sign-off 1      +1.1        0          -53.8      0         0      3,401.6        r03_lane_signoff
4     dpd_lane  sign-off 2      -33.8       -33.8      -57.4      0         0      3,386.6        r03_lane_signoff
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================

Runs 3 and 4 of the lane's sign-off followed, with the fixes named in
their record. Their figures are listed in the following table.

====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
Run   Level     Stage reached   WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Cell area um2  Record
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
5     dpd_lane  sign-off 3      .           .          .          0         0      .              r03_lane_signoff
6     dpd_lane  sign-off 4      -13.9       -13.9      -62.8      0         0      3,362          r03_lane_signoff
====  ========  ==============  ==========  =========  =========  ========  =====  =============  ========================
