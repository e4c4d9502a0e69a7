.. ---------------------------------------------------------------------------
.. runs.rst    table of layout runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run of the flow that decided something is listed below, with the stage
that it reached. Setup figures are for mode func at the SS corner, hold for FF,
and are the router's own where marked; the sign-off figures of a run stand in
its record. Overflow counts gcell edges after global routing, and DRC the
detailed router's violations. Area is the
design area of cells and macros at the last stage reached. A record of each run stands beside
this table.

=====  ==========  ==========  =========  =========  ========  ========  =====  =============  ====================
Run    Commit      Stage       WNS (ps)   TNS (ns)   Hold      Overflow  DRC    Area (um2)     Record
=====  ==========  ==========  =========  =========  ========  ========  =====  =============  ====================
r01    before      placement   -900.4     -593.6     not run   not run   not    28,695         r01_trial_placement
       414e599                                                           run
r02    7b4a76a     placement   -150.7     -95.2      not run   not run   not    29,350         r02_placement
                                                                         run
r03    0093bcd     synthesis   --         --         not run   not run   not    22,841         r03_six_banks
       (6 banks)                                                         run
r04    092a544     placement   -88.9      -13.0      not run   not run   not    29,705         r04_walk_timing
                                                                         run
r05    94337f6     placement   +87.1      0.0        not run   not run   not    30,004         r05_walk_read
                                                                         run
r06    4aacd4d     detailed    -33.7      -0.06      +9.0      482       822    30,523         r06_first_route
                   route,      (global
                   stopped     route)
r07    8059253     GDS,        +1.4       0.0        +10.0     137       0      32,242         r07_first_gds
                   sign-off    (router)              (router)
r08    7a0b411     GDS,        +0.5       0.0        +10.0     109       0      32,021         r08_final
                   sign-off    (router)              (router)
r09    b52a321     ECO,        -8.3       -0.02      +10.0     109       0      32,021         r09_eco_margin
                   slack       (sign-                (router)
                   check       off)
r10    bfcd19b     ECO,        +38.8      0.0        +4.9      109       0      32,051         r10_eco_45
                   slack       (sign-                (sign-
                   check       off)                  off)
r11    30828c0     full        +38.8      0.0        +4.9      109       0      32,051         r11_signoff
       (layout     sign-off    (sign-                (sign-
       of r10)                 off)                  off)
r12    30af8b9     ECO,        +45.1      0.0        +10.0     139       0      31,614         r12_clock_tree
       (branch)    GDS         (router)              (router)
r13    2c15f71     ECO,        -26.7      -0.63      +2.2      139       0      31,823         r13_route_hold
       (branch)    slack       (sign-                (sign-
                   check       off)                  off)
r14    eda7123     ECO,        +29.5      0.0        +9.5      129       0      32,117         r14_rc_refit
       (branch)    GDS         (router)              (router)
r15    8e90909     hold ECO,   +38.7      0.0        +9.1      109       0      32,177         r15_eco_hold
       (layout     slack       (sign-                (sign-
       of r10 +    check       off)                  off)
       hold ECO)
r16    8cf2a2b     full        +38.7      0.0        +9.1      109       0      32,177         r16_signoff
       (clean      sign-off,   (sign-                (sign-
       rebuild)    4 checks    off)                  off)
                   timed out
r17    2128222     bench,      --         --         --        --        --     --             survivor_tests
       (layout     coverage,
       of r16)     mutants,
                   gate sim
r18    8cf2a2b     audit of    --         --         --        --        --     --             r16_signoff
       (layout     the SDC,
       of r16)     timed out
r19    0908240     hand-off    --         --         --        --        --     --             r16_views
       (layout     views at a
       of r16)     parent
r20    1f8134c     bench,      --         --         --        --        --     --             r20_bench
       (RTL of     coverage,
       8abad20)    mutants
r21    fc109f0     hold ECO    -41.9      -0.05      +11.9     124       0      32,436         r21_clock_tree
       (branch)                (router)              (router)
r22    26cdc2b     derate      +25.5      0.0        +11.9     --        --     --             r22_derate
       (layout     case, open  (open                 (open
       of r16)     timer on    timer)                timer)
                   each stage
r23    a0025fa     audit of    --         --         --        --        --     --             r23_constraint_audit
       (layout     the SDC,
       of r16)     patience 2
r24    09595a2     placement   +70.9      0.0        --        --        --     --             r26_held_pick_layout
                               (check)
r25    ceec6c8     bench,      --         --         --        --        --     --             r25_bank_conflicts
       (RTL)       lost-cycle
                   probe
r26    56ad17c     hold ECO    +22.2      0.0        +13.6     86        0      32,247         r26_held_pick_layout
       and                     (router)              (router)
       73e5a38
r27    44ec18a     bench,      --         --         --        --        --     --             r27_review_fixes
       (RTL)       review
                   fixes
r28    8429324     bench,      --         --         --        --        --     --             r28_held_pick_tests
       (RTL of     held-pick
       2ae98c4)    tests
r30    1dc85eb     hold ECO    +23.1      0.0        +12.8     147       0      32,606         r32_closing_candidate
                               (router)              (router)
r31    5a7c82a     hold ECO    +61.6      0.0        +8.9      170       0      32,641         r32_closing_candidate
                               (router)              (router)
r32    73c7e4b     hold ECO,   +19.9      0.0        +14.0     237       0      32,611         r32_closing_candidate
                   partial     (router)              (router)
                   sign-off
r33    a43ab51     bench,      --         --         --        --        --     --             r32_closing_candidate
                   coverage,
                   mutants
r34    8d6c7cb     hold ECO    +29.2      0.0        +12.3     250       0      32,694         r34_clock_tree
       (branch)                (router)              (router)
r35    d698f40     full        +57.4      0.0        +11.6     250       0      32,694         r35_closing_run
                   sign-off
r36    5bb8ce9     bench,      --         --         --        --        --     --             r36_held_evict
       (branch)    coverage,
                   mutants
r37    ca115e3     hold ECO    +25.1      0.0        +13.8     265       0      --             r37_clock_eco
       (branch)                (router)              (router)
r38    7d0ea56     clock ECO   +29.0      0.0        +9.2      250       0      --             r37_clock_eco
       (branch)                (router)              (router)
r39    none        hold ECO    +25.4      0.0        +11.9     303       0      32,734         r39_clock_repair
       (trial)                 (router)              (router)
r40    none        hold ECO    +20.8      0.0        +13.5     8         0      32,869         r39_clock_repair
       (trial)                 (router)              (router)
r41    none        clock ECO   --         --         --        303       0      --             r39_clock_repair
       (trial)
r42    90cee8f     hold ECO    +28.9      0.0        +13.6     250       0      32,692         r39_clock_repair
                               (router)              (router)
r43    0e9994d     bench,      --         --         --        --        --     --             r43_bench_time
                   coverage,
                   mutants
r44    8689cb1     full        +55.2      0.0        +11.7     250       0      32,692         r44_closing_run
                   sign-off
r45    1727407     clock tree  +57.4      0.0        +9.8      not run   not    --             r45_rtl_mends
       (probe)     4 threads   (router)              (router)            run
r46    d4f3e46     full, to    +44.5      0.0        +11.8     108       0      33,651         r45_rtl_mends
                   RC check    (router)              (router)
r47    d4f3e46     bench,      --         --         --        --        --     --             r45_rtl_mends
                   6 to 10
                   banks
r48    e83f92e     full        +56.6      0.0        +9.9      108       0      33,651         r48_closing_run
                   sign-off
r49    none        final, to   +42.5      0.0        see       82        0      33,572         r45_rtl_mends
       (trial)     RC check    (router)              record
                   4 threads
r50    28ffeb4     full, to    +43.8      0.0        +12.5     78        0      33,910         r50_macro_stacks
                   RC check    (router)              (router)
r51    849e8c1     full        +91.1      0.0        +11.8     78        0      33,910         r50_macro_stacks
                   sign-off
=====  ==========  ==========  =========  =========  ========  ========  =====  =============  ====================
