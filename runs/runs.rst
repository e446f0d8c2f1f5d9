Runs
====

Each row is one run of the flow or of sign-off. Setup is the worst slack at SS and hold the worst
slack at FF, both with extracted wires once the bank is routed, and est. marks estimated wires. The
placement's hold is at SS with ideal clocks. Overflow is the placer's for a placement and the global
router's, in tracks over real capacity, for a route. Area is the cell area without fillers and taps.
The records beside this file give the paths and reports behind each change.

=============================  ===============  =========  ======  =========  ========  ======  ==========
Run                            Stage reached    Setup      TNS     Hold       Overflow  DRC     Area
=============================  ===============  =========  ======  =========  ========  ======  ==========
lke_bank_place_1               placement        +32.9 ps   0       -5.5 ps    0.099     --      1,113 um2
                                                                   (SS)                         (taps in)
lke_bank_cts_1, stock tree     clock tree       +2.6 ps    0       +8.4 ps    --        --      1,204 um2
lke_bank_cts_1, SRAMs hung     clock tree       +38.2 ps   0       +8.3 ps    --        --      1,183 um2
lke_bank_route_1, run 1        global route     +23.5 ps   0       +9.9 ps    0         no      1,185 um2
                                                (est.)             (est.)               access
lke_bank_route_1, run 2        detailed route   not run    --      not run    0         272     1,185 um2
lke_bank_route_1, run 3        final            +53.4 ps   0       +8.8 ps    0         3       1,188 um2
lke_bank_route_1, run 4        final, views     +61.5 ps   0       +9.0 ps    0         0       1,187 um2
lke_bank_signoff_1, run 1      sign-off         +69.1 ps   0       +8.1 ps    0         0       1,187 um2
lke_bank_route_1, 5,889 cells  final, views     +41.9 ps   0       +9.0 ps    0         0       1,297 um2
lke_bank_signoff_1, run 2      sign-off         +57.8 ps   0       +9.0 ps    0         0       1,297 um2
lke_bank_signoff_1, run 3      sign-off         +64.3 ps   0       +9.3 ps    0         0       1,282 um2
lke_top_place_1                placement        +32.9 ps   0       +65.2 ps   --        --      1,553 um2
                                                (est.)             (SS)                         (spine)
lke_top_sb48                   placement        +39.1 ps   0       +56.3 ps   --        --      spine of
                                                (est.)             (SS)                         12,121 cells
lke_top_place_2, no record     placement        +40.2 ps   0       +32.5 ps   --        --      spine of
                                                (est.)             (SS)                         10,314 cells
lke_top_cts_1, builder alone   clock tree       +6.2 ps    0       +10.1 ps   --        --      spine,
                                                (est.)             (est.)                       hub region
lke_top_cts_1, padded          clock tree       +2.3 ps    0       +8.6 ps    --        --      spine,
                                                (est.)             (est.)                       hub region
lke_top_route_1, run 1         global route     -1,253 ps  --      not read   --        --      +15.1%,
                                                (est.)                                          stopped
lke_top_route_1, run 2         detailed route   -214.2 ps  -73 ns  +4.0 ps    0         21      hub region
                                                (est.)             (est.)
lke_top_route_1, run 3         final            +27.3 ps   0       +0.8 ps    0         0       2,106 um2
lke_top_route_1, ports kept    final            +11.5 ps   0       +2.0 ps    0         0       2,117 um2
lke_top_signoff_1, run 1       sign-off         +25.3 ps   0       +0.3 ps    0         gds     2,106 um2
lke_top_signoff_1, run 2       sign-off         +22.2 ps   0       +1.0 ps    0         0       2,117 um2
signoff_2, bank                sign-off, PASS   +64.3 ps   0       +9.3 ps    0         0       1,282 um2
signoff_2, top run 1           sign-off         +22.2 ps   0       +1.0 ps    0         0       2,117 um2
signoff_2, top run 2           sign-off         +22.2 ps   0       +1.0 ps    0         0       2,117 um2
signoff_2, top run 3           sign-off, OPEN   +22.2 ps   0       +1.0 ps    0         0       2,117 um2
lke_top_ir_1, bank, new grid   sign-off, PASS   +51.8 ps   0       +9.6 ps    0         0       1,299 um2
lke_top_ir_1, top, new grid    sign-off         +21.8 ps   0       +7.7 ps    0         0       2,065 um2
signoff_3, clean checkout      sign-off, PASS   +21.8 ps   0       +7.7 ps    0         0       both levels
lke_top_route_2, run 1         sign-off timing  +18.9 ps   0       -0.3 ps    0         0       --
lke_top_route_2, run 2         sign-off timing  +18.3 ps   0       +7.2 ps    0         0       slew fails
lke_top_route_2, run 3         final            +0.2 ps    0       +4.4 ps    0         0       flow's own
lke_top_route_2, run 4         sign-off timing  +19.6 ps   0       +11.4 ps   0         0       --
lke_top_budgets_1, first       budget check     16 shares  --      --         --        --      --
                                                over
lke_top_budgets_1, fixed       final            +29.0 ps   0       +14.5 ps   0         0       flow's own
release_1, bank                sign-off, PASS   +51.8 ps   0       +10.8 ps   0         0       1,314 um2
release_1, top                 sign-off, PASS   +20.4 ps   0       +14.5 ps   0         0       2,133 um2
CI, fresh clone, cfc19f9       CI, 9 of 9       --         --      --         --        --      --
lke_top_eco_1, run 1           ECO, final       +28.9 ps   0       +14.5 ps   --        0       no reset
                                                (flow)             (flow)                       gates
lke_top_eco_1, run 2           ECO, final       +28.8 ps   0       +14.5 ps   --        0       60 cells
                                                (flow)             (flow)                       added
lke_top_eco_1, run 3           sign-off frozen  --         --      --         --        --      1 item
lke_top_eco_1, run 4           sign-off         +20.7 ps   0       +14.5 ps   0         0       bench not
                                                                                                built
lke_top_eco_1, run 5           sign-off, PASS   +20.7 ps   0       +14.5 ps   0         0       2,139 um2
release_1_1, d014223           make signoff     --         --      --         --        --      no design
                                                                                                description
release_1_1, ECO top           sign-off, PASS   +20.7 ps   0       +14.5 ps   0         0       2,139 um2
CI, fresh clone, 8665cc5       CI, 13 of 13     --         --      --         --        --      --
spares_1, run 1                placement        --         --      --         --        --      no JSON
                                                                                                package
spares_1, run 2                placement        --         --      --         --        --      no free
                                                                                                site
spares_1, run 3                placement        --         --      --         --        --      unclocked
                                                                                                spares
spares_1, run 4, top           placement        +69.9 ps   0       -1.1 ps    --        --      spares in
                                                (est.)             (SS)                         a channel
spares_1, run 5, top           placement        --         --      --         --        --      buffer
                                                                                                chain
spares_1, run 6, top           check-spares     --         --      --         --        --      32.9 um
                                                                                                over 25
spares_1, run 7, bank          sign-off timing  +43.8 ps   0       +13.2 ps   0         --      1,339 um2
spares_1, run 7, top           sign-off timing  +18.4 ps   0       +11.5 ps   0         --      2,175 um2
spares_1, run 8, control bank  sign-off timing  +51.8 ps   0       +10.8 ps   0         --      no spares
spares_1, run 8, control top   sign-off timing  +28.0 ps   0       +11.4 ps   0         --      no spares
spares_1, run 9, bank          sign-off timing  +38.9 ps   0       +9.8 ps    0         --      dropped
release_1_1_rebuild            sign-off, PASS   +20.7 ps   0       +14.5 ps   0         0       six PASS
                                                                                                verdicts
work build, bank, --record     sign-off, PASS   +43.8 ps   0       +13.2 ps   0         0       1,339 um2
work build, top, --record      sign-off, PASS   +18.4 ps   0       +11.5 ps   0         0       2,175 um2
release_2, bank                sign-off, PASS   +43.8 ps   0       +13.2 ps   0         0       1,339 um2
release_2, top                 sign-off, PASS   +18.4 ps   0       +11.5 ps   0         0       2,175 um2
CI, fresh clone, 7063b47       CI, 15 of 15     --         --      --         --        --      --
eco_2_1, bank run 1            change           +37.4 ps   0       +14.7 ps   0         0       equiv fails
                                                (stage)            (stage)                      on p9
eco_2_1, bank run 2            change           -16.3 ps   -49.7   +14.7 ps   0         0       unchanged
                                                (stage)            (stage)
eco_2_1, bank run 3            change           +37.3 ps   0       +14.2 ps   0         0       41 nets
                                                (stage)            (stage)                      moved
eco_2_1, bank run 4            change           +33.8 ps   0       +13.7 ps   0         0       15 nets
                                                (stage)            (stage)                      moved
eco_2_1, top run 1             change           +16.2 ps   0       +10.0 ps   0         0       31 nets
                                                (stage)            (stage)                      moved
work build, bank_eco, record   sign-off, PASS   +43.5 ps   0       +13.0 ps   0         0       1,339 um2
work build, top_eco, record    sign-off, PASS   +18.7 ps   0       +10.9 ps   0         0       2,175 um2
CI, fresh clone, ad99c0e       CI, 19 of 19     --         --      --         --        --      --
release_2_1, bank              sign-off, PASS   +43.8 ps   0       +13.2 ps   0         0       1,339 um2
release_2_1, top               sign-off, PASS   +18.4 ps   0       +11.5 ps   0         0       2,175 um2
release_2_1, bank_eco          sign-off, PASS   +43.5 ps   0       +13.0 ps   0         0       1,339 um2
release_2_1, top_eco           sign-off, PASS   +18.7 ps   0       +10.9 ps   0         0       2,175 um2
CI, fresh clone, de046dd       CI, 19 of 19     --         --      --         --        --      --
grade_1_2_closure, run 1       final, both      +2.6 ps    0       +10.4 ps   0         0       RVT trees
grade_1_2_closure, run 2       final, both      +11.7 ps   0       +11.9 ps   0         0       LVT trees
grade_1_2_closure, run 3       sign-off         +26.0 ps   0       +12.4 ps   0         0       spares fail
grade_1_2_closure, run 4       final, top       -101.5 ps  --      +1.0 ps    0         0       gather fence
grade_1_2_closure, run 5       final, top       +11.9 ps   0       +12.8 ps   0         0       registers
                                                                                                pulled
grade_1_2_closure, run 6       final, top       +5.8 ps    0       -0.3 ps    0         0       port buffers
                                                                                                left out
grade_1_2_closure, run 7       final, top       +5.8 ps    0       -0.3 ps    0         0       second hold
                                                                                                round
grade_1_2_closure, run 8       final, top       +17.3 ps   0       +0.1 ps    0         0       hold pads
grade_1_2_closure, run 9       final, top       +20.9 ps   0       +13.7 ps   0         0       bank spares
                                                                                                20.3 um
grade_1_2_closure, run 10      final, top       -2.6 ps    -5.0    +1.5 ps    0         0       crossing
                                                                                                hold buffers
grade_1_2_closure, run 11      final, top       +21.5 ps   0       +9.2 ps    0         0       2,085 um2
work build, bank_fast, record  sign-off, PASS   +68.0 ps   0       +10.3 ps   0         0       1,327 um2
work build, top_fast, record   sign-off         +21.1 ps   0       +12.4 ps   0         0       faults: one
                                                                                                input missing
CI, fresh clone, 810479d       CI, 14 of 14     --         --      --         --        --      --
release_3_0, bank_fast         sign-off, PASS   +68.0 ps   0       +10.3 ps   0         0       1,327 um2
release_3_0, top_fast          sign-off, PASS   +21.1 ps   0       +12.4 ps   0         0       2,085 um2
release_3_0, top_fast          --release        +21.1 ps   0       +12.4 ps   0         0       faults 32
                                                                                                of 33
release_3_0, top_fast, again   --release, PASS  +21.1 ps   0       +12.4 ps   0         0       2,085 um2
release_2_1_rebuild            eight PASS       +43.8 ps   0       +13.2 ps   0         0       make
                                                                                                release-2.1
CI, fresh clone, 76a182a       CI, 14 of 14     --         --      --         --        --      --
power_recovery_3_1, run 1      final, both      +16.6 ps   0       +14.5 ps   0         0       bank 1,320 um2
power_recovery_3_1, run 1      sign-off, both   +36.2 /    0       +14.2 /    0         0       22.58 /
                                                +11.5 ps           +14.2 ps                     189.35 mW
power_recovery_3_1, run 1      own checks       --         --      --         --        --      budgets fail
                                                                                                u_bank0
power_recovery_3_1, run 2      final, top       +9.4 ps    0       +10.5 ps   0         0       budgets pass
power_recovery_3_1, run 3      final, top       +16.4 ps   0       +13.6 ps   0         0       2,090 um2
work build, bank_lp, record    sign-off, PASS   +36.2 ps   0       +14.2 ps   0         0       22.58 mW
work build, top_lp, record     sign-off, PASS   +16.2 ps   0       +12.6 ps   0         0       189.29 mW
CI, fresh clone, 2049e82       CI, 14 of 14     --         --      --         --        --      --
release_3_1, bank_lp           sign-off, PASS   +36.2 ps   0       +14.2 ps   0         0       22.58 mW
release_3_1, top_lp            sign-off, PASS   +16.2 ps   0       +12.6 ps   0         0       189.29 mW
release_3_1, bank_lp           --release, PASS  +36.2 ps   0       +14.2 ps   0         0       9 of 9
                                                                                                faults
release_3_1, top_lp            --release, PASS  +16.2 ps   0       +12.6 ps   0         0       33 of 33
                                                                                                faults
release_3_0_rebuild, run 1     --release, top   +21.1 ps   0       +12.4 ps   0         0       faults 32
                                                                                                of 33
release_3_0_rebuild, run 2     four PASS        +21.1 ps   0       +12.4 ps   0         0       make
                                                                                                release-3.0
CI, fresh clone, 56b4153       CI, 14 of 14     --         --      --         --        --      --
derivative_4_0, run 1          final, l6        +14.3 ps   0       +9.2 ps    0         0       2,131 um2
derivative_4_0, run 1          sign-off, l6     +14.4 ps   0       +9.8 ps    0         0       189.53 mW
derivative_4_0, run 1          own checks       --         --      --         --        --      budgets fail
                                                                                                u_bank0, 7
derivative_4_0, run 2          final, l6        -11.2 ps   -56.6   +1.0 ps    0         0       trunk pull
derivative_4_0, run 3          final, l6        -4.9 ps    -4.9    +11.9 ps   0         0       budgets fail
derivative_4_0, run 4          final, l6        -11.0 ps   -104.8  +4.5 ps    0         0       budgets fail
derivative_4_0, run 5          final, l6        +14.9 ps   0       +12.8 ps   0         0       budgets fail
derivative_4_0, run 6          final, l6        -7.1 ps    -11.0   +12.5 ps   0         0       budgets fail
derivative_4_0, run 7          sign-off, l6     +3.5 ps    0       +11.5 ps   0         0       budgets pass
derivative_4_0, run 8          final, l6        +8.9 ps    0       +12.6 ps   0         0       budgets pass
derivative_4_0, run 9          final, l6        +22.7 ps   0       +10.5 ps   0         0       budgets pass
work build, top_l6, record     sign-off, PASS   +18.5 ps   0       +9.8 ps    0         0       189.63 mW
release_4_0, bank_lp           sign-off, PASS   +36.2 ps   0       +14.2 ps   0         0       22.58 mW
release_4_0, top_lp            sign-off, PASS   +16.2 ps   0       +12.6 ps   0         0       189.29 mW
release_4_0, top_l6            sign-off, PASS   +18.5 ps   0       +9.8 ps    0         0       189.63 mW
release_4_0, bank_lp           --release, PASS  +36.2 ps   0       +14.2 ps   0         0       9 of 9
                                                                                                faults
release_4_0, top_l6            --release, PASS  +18.5 ps   0       +9.8 ps    0         0       34 of 34
                                                                                                faults
work build, top_l6             --release, PASS  +18.5 ps   0       +9.8 ps    0         0       34 of 34
                                                                                                faults
release_3_1 rebuild, 8290ba5   two PASS         +16.2 ps   0       +12.6 ps   0         0       make
                                                                                                release-3.1
CI, fresh clone, 159a8bd       CI, 18 of 18     --         --      --         --        --      --
area_recovery_5_0, B1          sign-off, bank   +28.6 ps   0       +12.9 ps   0         0       faults fail,
                                                                                                spare reach
area_recovery_5_0, T2          placement, top   +41.3 ps   0       -6.4 ps    0.099     --      first placed
                                                (est.)             (FF)                         run
area_recovery_5_0, B2          sign-off, bank   +48.2 ps   0       +13.1 ps   0         0       22.61 mW
area_recovery_5_0, T3          sign-off, top    +31.4 ps   0       +11.3 ps   0         drc     M4.S.2, M4.W.3
area_recovery_5_0, B3          sign-off, bank   +53.7 ps   0       +13.8 ps   0         0       22.62 mW
area_recovery_5_0, B3/T3       sign-off, top    +39.5 ps   0       +9.8 ps    0         0       budgets fail
                                                                                                u_bank3
area_recovery_5_0, T4          sign-off, top    +20.3 ps   0       +7.7 ps    0         0       budgets pass
area_recovery_5_0, T5          sign-off, top    +34.3 ps   0       +8.8 ps    0         0       budgets pass
area_recovery_5_0, T6          sign-off, top    +23.1 ps   0       +12.0 ps   0         0       189.56 mW
work build, bank_ar, record    sign-off, PASS   +53.7 ps   0       +13.8 ps   0         0       22.62 mW
work build, top_ar, record     sign-off, PASS   +23.1 ps   0       +12.0 ps   0         0       189.56 mW
work build, bank_ar            --release, PASS  +53.7 ps   0       +13.8 ps   0         0       9 of 9
                                                                                                faults
work build, top_ar, ebd7b84    --release, top   +23.1 ps   0       +12.0 ps   0         0       faults 35
                                                                                                of 36
work build, top_ar             --release, PASS  +23.1 ps   0       +12.0 ps   0         0       36 of 36
                                                                                                faults
CI, fresh clone, bcd2af6       CI, 26 of 26     --         --      --         --        --      --
release_5_0, bank_lp           sign-off, PASS   +36.2 ps   0       +14.2 ps   0         0       22.58 mW
release_5_0, top_lp            sign-off, PASS   +16.2 ps   0       +12.6 ps   0         0       189.29 mW
release_5_0, top_l6            sign-off, PASS   +18.5 ps   0       +9.8 ps    0         0       189.63 mW
release_5_0, bank_ar           sign-off, PASS   +53.7 ps   0       +13.8 ps   0         0       22.62 mW
release_5_0, top_ar            sign-off, PASS   +23.1 ps   0       +12.0 ps   0         0       189.56 mW
release_5_0, bank_ar           --release, PASS  +53.7 ps   0       +13.8 ps   0         0       9 of 9
                                                                                                faults
release_5_0, top_ar            --release, PASS  +23.1 ps   0       +12.0 ps   0         0       36 of 36
                                                                                                faults
CI, fresh clone, 9b9e71e       CI, 26 of 26     --         --      --         --        --      --
row_fill_5_1, fill stage       fill, final      +24.9 ps   0       +11.8 ps   --        --      30,400
                                                (stage)            (stage)                      fill cells
row_fill_5_1, first sign-off   sign-off, top    +23.1 ps   0       +12.0 ps   0         0       faults 13
                                                                                                of 15
row_fill_5_1, record           sign-off, PASS   +23.1 ps   0       +12.0 ps   0         0       189.56 mW
CI, fresh clone, 52af456       CI, 28 of 28     --         --      --         --        --      --
release_5_1, bank_lp           sign-off, PASS   +36.2 ps   0       +14.2 ps   0         0       22.58 mW
release_5_1, top_lp            sign-off, PASS   +16.2 ps   0       +12.6 ps   0         0       189.29 mW
release_5_1, top_l6            sign-off, PASS   +18.5 ps   0       +9.8 ps    0         0       189.63 mW
release_5_1, bank_ar           sign-off, PASS   +53.7 ps   0       +13.8 ps   0         0       22.62 mW
release_5_1, top_ar_eco        sign-off, PASS   +23.1 ps   0       +12.0 ps   0         0       189.56 mW
release_5_1, top_ar, first     sign-off, top    +23.1 ps   0       +12.0 ps   0         0       faults, disk
                                                                                                full
release_5_1, top_ar            sign-off, PASS   +23.1 ps   0       +12.0 ps   0         0       row fill
                                                                                                fails
release_5_1, bank_ar           --release, PASS  +53.7 ps   0       +13.8 ps   0         0       9 of 9
                                                                                                faults
release_5_1, top_ar_eco        --release, PASS  +23.1 ps   0       +12.0 ps   0         0       37 of 37
                                                                                                faults
CI, fresh clone, 7173a60       CI, 28 of 28     --         --      --         --        --      --
large_table_6_0, T1 (plan)     global route     -26.0 ps   --      --         5,746     --      5,787
                                                (place)                       edges             cells
large_table_6_0, halves        global route     -87.1 ps   --      --         4,396     --      6,741
                                                (place)                       edges             cells
large_table_6_0, 19.892 um     final            -258.4 ps  -2874   +10.2 ps   1,040     0       6,741
                                                                              (trial)           cells
large_table_6_0, 23.348 um     final            +23.3 ps   0       +12.4 ps   495       0       6,741
                                                                              (trial)           cells
large_table_6_0, results reg.  final            -31.4 ps   -55.8   +13.8 ps   --        0       6,846
                                                                                                cells
large_table_6_0, straps 0.86   final            -294.6 ps  -1256   +11.5 ps   --        0       6,846
                                                                                                cells
large_table_6_0, first pass    final            -181.1 ps  -1886   +11.5 ps   1,098     0       6,846
                                                                              (trial)           cells
signoff-6.0, bank_2k           sign-off, OPEN   -159.3 ps  --      +11.3 ps   2,868     0       37.90 mW
signoff-6.0, top_2k            sign-off, FAIL   -7.2 ps    --      +3.8 ps    21        0       312.6 mW
CI, fresh clone, 8272047       CI, 40 of 40     --         --      --         --        --      1,629 s
head_6_0, bank_lp              sign-off, PASS   +36.2 ps   0       +14.2 ps   0         0       22.58 mW
head_6_0, top_lp               sign-off, PASS   +16.2 ps   0       +12.6 ps   0         0       189.29 mW
head_6_0, top_l6               sign-off, PASS   +18.5 ps   0       +9.8 ps    0         0       189.63 mW
head_6_0, bank_ar              sign-off, PASS   +53.7 ps   0       +13.8 ps   0         0       22.62 mW
head_6_0, top_ar_eco           sign-off, PASS   +23.1 ps   0       +12.0 ps   0         0       189.56 mW
CI, fresh clone, d69ed46       CI, 40 of 40     --         --      --         --        --      958 s
CI, fresh clone, 16b4c12       CI, 40 of 40     --         --      --         --        --      1,048 s
lock_mends, bank_lp floorplan  floorplan        --         --      --         --        --      62.44%
                                                                                                start
lock_mends, top_l6, first      sign-off, slack  -1.1 ps    --      +12.1 ps   --        --      release
                                                                                                inputs
lock_mends, top_lp, trial      sign-off, slack  -7.9 ps    --      +9.7 ps    --        --      release
                                                                                                inputs
lock_mends, bank_lp            sign-off, PASS   +63.0 ps   0       +13.6 ps   0         0       23.06 mW
lock_mends, bank_ar            sign-off, PASS   +37.9 ps   0       +13.1 ps   0         0       23.12 mW
lock_mends, top_lp             sign-off, PASS   +17.9 ps   0       +9.4 ps    0         0       193.39 mW
lock_mends, top_l6             sign-off, PASS   +19.7 ps   0       +9.3 ps    0         0       193.51 mW
lock_mends, top_ar             sign-off, PASS   +13.1 ps   0       +10.3 ps   0         0       193.68 mW
lock_mends, top_ar_eco         sign-off, PASS   +13.1 ps   0       +10.3 ps   0         0       193.68 mW
lock_mends, bank_2k            sign-off, OPEN   -248.2 ps  --      +11.9 ps   --        0       38.00 mW
lock_mends, top_2k             sign-off, OPEN   +3.2 ps    0       -12.1 ps   --        0       313.73 mW
CI, fresh clone, 4169852       CI, 38 of 40     --         --      --         --        --      4,187 s
CI, fresh clone, 5527a03       CI, 41 of 41     --         --      --         --        --      1,336 s
injection_takes, bank_2k,      detailed route   -226.5 ps  -3,423  +6.6 ps    --        0       --
straps 2.976 um
injection_takes, bank_2k,      detailed route   -16.8 ps   -41.9   +10.0 ps   --        0       --
straps 5.952 um
injection_takes, bank_2k,      final            +10.9 ps   0       +11.3 ps   --        0       --
routed repair
injection_takes, top_2k,       sign-off, slack  +6.1 ps    --      -2.1 ps    --        --      --
plain repair
injection_takes, top_2k,       sign-off, slack  +4.6 ps    --      -10.2 ps   --        --      19 spare
19 clusters                                                        (SS)                         clusters
signoff-6.0, bank_2k           sign-off, PASS   +17.7 ps   0       +10.9 ps   --        0       37.83 mW
signoff-6.0, top_2k            sign-off, PASS   +11.7 ps   0       +2.9 ps    --        0       311.77 mW
clean 6c71c4a, bank_lp         sign-off, PASS   +63.0 ps   0       +13.6 ps   0         0       23.06 mW
clean 6c71c4a, top_lp          sign-off, PASS   +16.1 ps   0       +12.3 ps   0         0       193.27 mW
clean 6c71c4a, top_l6          sign-off, PASS   +18.7 ps   0       +12.0 ps   0         0       193.67 mW
clean 6c71c4a, bank_ar         sign-off, PASS   +37.9 ps   0       +13.1 ps   0         0       23.12 mW
clean 6c71c4a, top_ar_eco      sign-off, PASS   +15.1 ps   0       +12.8 ps   0         0       193.67 mW
clean 6c71c4a, top_ar          sign-off, PASS   +15.1 ps   0       +12.8 ps   0         0       193.67 mW
CI, fresh clone, 6c71c4a       CI, 41 of 41     --         --      --         --        --      3,564 s
CI, fresh clone, fed8f5b       CI, 41 of 41     --         --      --         --        --      911 s
inj_generation, top_2k,        eco (flow)       -9.4 ps    -50.0   -5.0 ps    --        0       --
requests at pins
inj_generation, top_2k,        eco (flow)       -16.6 ps   -74.4   -2.0 ps    --        0       --
plain port gates
inj_generation, top_2k,        eco (flow)       +1.4 ps    0       -1.2 ps    --        0       --
second ECO round
inj_generation, top_2k,        sign-off, slack  +2.3 ps    --      +2.6 ps    --        --      --
second ECO round
signoff-6.0, bank_2k           sign-off, PASS   +23.1 ps   0       +9.5 ps    --        0       37.92 mW
signoff-6.0, top_2k            sign-off, PASS   +1.6 ps    0       +7.3 ps    --        0       313.12 mW
clean 5d475f7, top_lp          sign-off, FAIL   +17.1 ps   0       +11.4 ps   0         0       193.98 mW
(record)
clean 5d475f7, top_l6          sign-off, FAIL   +9.7 ps    0       +11.6 ps   0         0       194.19 mW
(record)
clean f802eba, bank_lp         sign-off, PASS   +62.3 ps   0       +11.8 ps   0         0       23.13 mW
clean f802eba, top_lp          sign-off, PASS   +17.1 ps   0       +11.4 ps   0         0       193.98 mW
clean f802eba, top_l6          sign-off, PASS   +9.7 ps    0       +11.6 ps   0         0       194.19 mW
clean f802eba, bank_ar         sign-off, PASS   +71.4 ps   0       +12.9 ps   0         0       23.16 mW
clean f802eba, top_ar_eco      sign-off, PASS   +18.4 ps   0       +12.3 ps   0         0       193.93 mW
clean f802eba, top_ar          sign-off, PASS   +18.4 ps   0       +12.3 ps   0         0       193.93 mW
CI, fresh clone, f802eba       CI, 41 of 41     --         --      --         --        --      1,066 s
CI, fresh clone, 359e655       CI, 41 of 41     --         --      --         --        --      931 s
=============================  ===============  =========  ======  =========  ========  ======  ==========
