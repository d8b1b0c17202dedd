Runs
====

One row for each run that decided something, newest last. Setup figures are
at SS with 27 ps of uncertainty and 5% derates, hold at FF. Placement and
global-route figures use ideal or estimated parasitics. The record named in
the last column has the tool's lines, the diagnosis and what followed.

=====  ==========  ===================  ==========  =========  =========  ==========  ========  =====  ==========  ======================
Date   Level       Stage reached        Setup WNS   TNS        Hold WNS   Overflow    DRC       Cells  Area um2    Record
=====  ==========  ===================  ==========  =========  =========  ==========  ========  =====  ==========  ======================
12-20  rjd_bank    synthesis, depth 12  n/a         n/a        n/a        n/a         n/a       15102  1,948       first-synthesis.rst
12-20  rjd_bank    synthesis, depth 14  n/a         n/a        n/a        n/a         n/a       17315  2,384       first-synthesis.rst
12-20  rjd_top     synthesis            n/a         n/a        n/a        n/a         n/a       35757  5,006       first-synthesis.rst
12-20  rjd_bank    placement            +76.8 ps    0          n/a        n/a         n/a       18355  2,344       bank-placement.rst
12-20  rjd_bank    clock tree           +10.1 ps    0          +4.9 ps    n/a         n/a       n/a    2,566       bank-placement.rst
12-20  rjd_bank    global route         +23.9 ps    0          +1.9 ps    0           n/a       n/a    2,570       bank-placement.rst
12-20  rjd_top     placement (1)        -22.5 ps    -3,263 ps  n/a        n/a         n/a       37423  6,021       top-placement.rst
12-20  rjd_top     placement (2)        +2.2 ps     0          n/a        0           n/a       37597  6,024       top-placement.rst
12-20  rjd_top     placement (3)        +0.1 ps     0          n/a        n/a         n/a       n/a    6,014       top-placement.rst
12-20  rjd_top     clock tree, failed   n/a         n/a        n/a        n/a         n/a       n/a    n/a         top-clock-tree.rst
12-20  rjd_top     bench workload       n/a         n/a        n/a        n/a         n/a       n/a    n/a         throughput.rst
12-20  both        mutants, coverage    n/a         n/a        n/a        n/a         n/a       n/a    n/a         mutants.rst
12-20  rjd_top     bench, depth 8       n/a         n/a        n/a        n/a         n/a       n/a    n/a         throughput.rst
12-20  rjd_bank    sign-off on grt      n/a         n/a        n/a        n/a         n/a       17313  2,570       bank-signoff-grt.rst
12-20  rjd_bank    detailed route       +23.9 ps    0          +1.2 ps    n/a         0         n/a    2,570       bank-route-signoff.rst
12-21  rjd_bank    post-route Vt swap   +8.4 ps     0          +0.7 ps    n/a         0         18355  2,570       bank-route-signoff.rst
12-21  rjd_bank    full sign-off, OPEN  +8.4 ps     0          +0.7 ps    n/a         0         18355  2,570       bank-route-signoff.rst
12-21  rjd_top     clock tree           -26.3 ps    -39.0 ps   +4.0 ps    n/a         n/a       n/a    6,738       top-clock-tree.rst
12-21  rjd_top     global route         -125.4 ps   -139.3 ps  -17.9 ps   0           n/a       n/a    6,800       top-route.rst
12-21  rjd_top     detailed route       -118.7 ps   -195.5 ps  -1.9 ps    0           0         n/a    6,859       top-route.rst
12-21  rjd_top     post-route Vt swap   -8.7 ps     -26.7 ps   -15.0 ps   n/a         0         48142  6,859       first-full-pass.rst
12-21  rjd_top     full sign-off        -8.7 ps     n/a        -15.0 ps   n/a         0         48142  6,859       first-full-pass.rst
12-21  both        flat timing          -90.8 ps    -136.0 ps  -15.0 ps   n/a         n/a       n/a    n/a         first-full-pass.rst
12-21  rjd_bank    sign-off, OPEN       +8.4 ps     0          +0.7 ps    n/a         0         18355  2,570       second-pass.rst
12-21  rjd_top     placement (4)        -1.0 ps     -1.0 ps    n/a        n/a         n/a       n/a    6,011       second-pass.rst
12-21  rjd_top     clock tree (2)       -107.1 ps   -363.4 ps  +4.5 ps    n/a         n/a       n/a    6,723       second-pass.rst
12-21  rjd_top     global route (2)     -89.5 ps    -273.0 ps  +0.6 ps    0           n/a       n/a    6,916       second-pass.rst
12-21  rjd_top     route, stopped       n/a         n/a        n/a        n/a         n/a       n/a    n/a         second-pass.rst
12-21  both        mutant proofs        n/a         n/a        n/a        n/a         n/a       n/a    n/a         mutants.rst
12-21  rjd_top     detailed route (2)   -79.2 ps    -287.2 ps  +2.6 ps    0           0         n/a    6,945       second-pass.rst
12-21  rjd_top     post-route (2)       -6.2 ps     -6.2 ps    -8.0 ps    n/a         0         49046  6,945       second-pass.rst
12-21  rjd_top     sign-off, part       met         0          -8.0 ps    n/a         n/a       49046  6,945       second-pass.rst
12-21  both        flat timing (2)      +12.1 ps    0          -8.0 ps    n/a         n/a       n/a    n/a         second-pass.rst
12-21  rjd_bank    placement, 8 thr     +76.8 ps    0          n/a        n/a         n/a       18355  2,344       third-pass.rst
12-21  rjd_bank    detailed route (2)   +12.8 ps    0          +1.6 ps    0           0         n/a    2,570       third-pass.rst
12-21  rjd_bank    ECO, stopped         -19.0 ps    n/a        +5.1 ps    n/a         n/a       n/a    n/a         third-pass.rst
12-21  rjd_bank    ECO                  +23.7 ps    0          +5.1 ps    n/a         0         n/a    2,576       third-pass.rst
12-21  rjd_bank    post-route (3)       +6.4 ps     0          +5.0 ps    n/a         0         n/a    2,576       third-pass.rst
12-21  rjd_bank    full sign-off, PASS  +6.4 ps     0          +4.5 ps    n/a         0         18382  2,576       third-pass.rst
12-21  rjd_top     placement (5)        +0.6 ps     0          n/a        n/a         n/a       n/a    6,010       third-pass.rst
12-21  rjd_top     clock tree (3)       -47.7 ps    -311.0 ps  +4.7 ps    n/a         n/a       n/a    6,884       third-pass.rst
12-21  rjd_top     global route (3)     -144.2 ps   -1,356 ps  -0.0 ps    0           n/a       n/a    6,935       third-pass.rst
12-21  rjd_top     detailed route (3)   -160.7 ps   -817.8 ps  -3.8 ps    0           0         n/a    6,964       third-pass.rst
12-21  rjd_top     ECO, unfinished      -20.6 ps    n/a        +5.0 ps    n/a         n/a       n/a    n/a         third-pass.rst
12-21  rjd_top     ECO route, stopped   -20.6 ps    n/a        +5.0 ps    n/a         443       n/a    n/a         third-pass.rst
12-21  rjd_top     ECO route, stopped   -20.6 ps    n/a        +5.0 ps    n/a         548       n/a    n/a         third-pass.rst
12-21  rjd_top     ECO route, all nets  -20.7 ps    -123.7 ps  -0.0 ps    n/a         0         n/a    7,000       third-pass.rst
12-22  rjd_top     post-route (4)       +0.6 ps     0          +1.7 ps    n/a         0         n/a    7,000       third-pass.rst
12-22  rjd_top     sign-off, timing     +0.3 ps     0          +1.9 ps    n/a         n/a       n/a    7,000       third-pass.rst
12-22  both        flat timing (3)      +10.3 ps    0          +3.2 ps    n/a         n/a       n/a    n/a         third-pass.rst
12-22  rjd_top     post-route (5)       +0.3 ps     0          +1.8 ps    n/a         0         n/a    7,000       third-pass.rst
12-22  both        flat timing (4)      +7.1 ps     0          +1.8 ps    n/a         n/a       n/a    n/a         third-pass.rst
12-22  rjd_top     full sign-off, FAIL  +0.4 ps     0          +1.4 ps    n/a         1138      49807  7,000       third-pass.rst
12-22  rjd_top     ECO route, abstract  n/a         n/a        n/a        0           0         n/a    7,000       third-pass.rst
12-22  rjd_top     post-route (6)       -17.1 ps    -17.1 ps   +0.9 ps    n/a         0         n/a    7,000       third-pass.rst
12-22  both        flat timing (5)      +9.1 ps     0          +1.1 ps    n/a         n/a       n/a    n/a         third-pass.rst
12-22  rjd_top     full sign-off, FAIL  -0.2 ps     -0.2 ps    +0.6 ps    n/a         1138      49807  7,000       third-pass.rst
12-22  rjd_top     post-route (7)       -17.0 ps    -17.0 ps   +0.9 ps    n/a         0         n/a    7,000       third-pass.rst
12-22  both        flat timing (6)      +10.5 ps    0          +0.7 ps    n/a         n/a       n/a    n/a         third-pass.rst
12-22  rjd_top     rtl, retimed list    n/a         n/a        n/a        n/a         n/a       n/a    n/a         third-pass.rst
12-22  rjd_top     rtl, renamed copy    n/a         n/a        n/a        n/a         n/a       n/a    n/a         third-pass.rst
12-22  rjd_top     full sign-off, OPEN  +1.5 ps     0          +0.6 ps    n/a         1138      49807  7,000       third-pass.rst
12-22  rjd_bank    ECO to views, again  +6.4 ps     0          +5.0 ps    n/a         0         n/a    2,576       third-pass.rst
12-22  rjd_bank    make signoff, bank   +6.4 ps     0          +4.5 ps    n/a         0         18382  2,576       fourth-pass.rst
12-22  rjd_top     route (4)            -166.2 ps   -390.3 ps  -11.8 ps   0           0         n/a    6,953       fourth-pass.rst
12-22  rjd_top     make signoff, stop   n/a         n/a        n/a        n/a         n/a       n/a    n/a         fourth-pass.rst
12-22  rjd_top     post-route (8)       -0.7 ps     -0.7 ps    -0.6 ps    n/a         0         n/a    7,033       fourth-pass.rst
12-22  both        flat timing (7)      +2.5 ps     0          +0.1 ps    n/a         n/a       n/a    n/a         fourth-pass.rst
12-22  rjd_top     sign-off, stopped    met         0          -0.7 ps    n/a         n/a       50198  7,033       fourth-pass.rst
12-22  rjd_top     post-route (9)       -0.7 ps     -0.7 ps    +0.1 ps    n/a         0         n/a    7,033       fourth-pass.rst
12-22  rjd_top     full sign-off, OPEN  +0.1 ps     0          +0.1 ps    n/a         1138      50198  7,033       fourth-pass.rst
12-22  both        flat timing (8)      +2.5 ps     0          +0.1 ps    n/a         n/a       n/a    n/a         fourth-pass.rst
12-22  rjd_top     synthesis, names     n/a         n/a        n/a        n/a         n/a       36078  n/a         fifth-pass.rst
12-22  rjd_top     route (5)            -73.8 ps    -147.3 ps  -2.1 ps    n/a         0         n/a    6,973       fifth-pass.rst
12-22  rjd_bank    make signoff, clone  +8.3 ps     0          +3.6 ps    n/a         0         18405  2,576       fifth-pass.rst
12-23  rjd_top     post-route (10)      +6.7 ps     0          +0.4 ps    n/a         0         n/a    7,014       fifth-pass.rst
12-23  rjd_top     full sign-off, FAIL  +24.5 ps    0          +0.4 ps    n/a         1138      49989  7,014       fifth-pass.rst
12-23  both        flat timing (9)      +10.0 ps    0          -3.4 ps    n/a         n/a       n/a    n/a         fifth-pass.rst
12-23  both        flat timing (10)     +10.0 ps    0          +0.4 ps    n/a         n/a       n/a    n/a         sixth-pass.rst
12-23  rjd_top     slew ECO (1), stop   n/a         n/a        n/a        n/a         228       n/a    n/a         sixth-pass.rst
12-23  rjd_top     slew ECO (2)         +9.1 ps     0          +1.3 ps    n/a         0         n/a    n/a         sixth-pass.rst
12-23  rjd_top     slew ECO (4)         +8.2 ps     0          +0.8 ps    n/a         0         50031  7,024       sixth-pass.rst
12-23  both        flat timing (11)     +10.0 ps    0          +0.8 ps    n/a         n/a       n/a    n/a         sixth-pass.rst
12-23  rjd_top     full sign-off, FAIL  +24.8 ps    0          +0.8 ps    n/a         36,868    50031  7,024       sixth-pass.rst
12-23  rjd_top     slew ECO (5), fixed  +8.2 ps     0          +0.8 ps    n/a         0         50031  7,024       sixth-pass.rst
12-23  rjd_top     routing, lvs only    n/a         n/a        n/a        n/a         n/a       50031  7,024       sixth-pass.rst
12-23  rjd_top     full sign-off, OPEN  +24.8 ps    0          +0.75 ps   n/a         1138      50031  7,024       sixth-pass.rst
12-23  both        flat timing (12)     +10.0 ps    0          +0.8 ps    n/a         n/a       n/a    n/a         sixth-pass.rst
12-23  rjd_bank    make signoff, clean  +8.3 ps     0          +3.6 ps    n/a         0         18405  2,576       sixth-pass.rst
12-23  rjd_top     make signoff, FAIL   -1.0 ps     -1.7 ps    -3.5 ps    n/a         1138      50851  7,096       sixth-pass.rst
12-23  rjd_top     ECO trial, setup     +1.1 ps     0          +5.0 ps    n/a         n/a       n/a    n/a         seventh-pass.rst
12-23  rjd_top     clean rebuild (1)    -2.3 ps     -2.3 ps    +0.6 ps    n/a         0         n/a    7,096       seventh-pass.rst
12-23  rjd_top     sign-off, FAIL       +6.2 ps     0          +0.64 ps   n/a         1138      50853  7,096       seventh-pass.rst
12-23  rjd_top     clean rebuild (2)    -3.2 ps     -5.0 ps    +2.0 ps    n/a         0         n/a    7,154       seventh-pass.rst
12-23  rjd_top     full sign-off, OPEN  +4.1 ps     0          +2.41 ps   n/a         1138      51122  7,154       seventh-pass.rst
12-23  both        flat timing (13)     +4.1 ps     0          +2.4 ps    n/a         n/a       n/a    n/a         seventh-pass.rst
12-23  rjd_bank    make signoff, 8th    +8.3 ps     0          +3.6 ps    n/a         0         18405  2,576       eighth-pass.rst
12-24  rjd_top     8th run, post-route  -3.1 ps     -3.1 ps    +1.7 ps    n/a         0         n/a    7,082       eighth-pass.rst
12-24  rjd_bank    make, sign-off, 9th  +8.3 ps     0          +3.6 ps    n/a         0         18405  2,576       ninth-pass.rst
12-24  rjd_top     9th, global route    -182.2 ps   -366.5 ps  -21.6 ps   0           n/a       n/a    7,020       ninth-pass.rst
12-24  rjd_top     10th, route          -193.0 ps   -386.8 ps  -1.8 ps    n/a         0         n/a    7,116       tenth-pass.rst
12-24  rjd_top     10th, ECO repair     +17.0 ps    n/a        +5.0 ps    n/a         n/a       n/a    n/a         tenth-pass.rst
12-24  rjd_top     10th, ECO route      n/a         n/a        n/a        n/a         DRT-1231  n/a    n/a         tenth-pass.rst
12-24  rjd_bank    11th, ECO rebuilt    +8.4 ps     0          +5.1 ps    n/a         0         n/a    2,576       eleventh-pass.rst
12-25  rjd_top     11th, ECO route      -21.9 ps    -21.9 ps   +0.7 ps    n/a         0         n/a    7,202       eleventh-pass.rst
12-25  rjd_top     11th, post-route     -18.5 ps    -18.5 ps   +2.4 ps    n/a         0         n/a    7,202       eleventh-pass.rst
12-25  rjd_top     11th, finish         -17.1 ps    -17.1 ps   +3.4 ps    n/a         0         n/a    7,218       eleventh-pass.rst
12-25  rjd_top     11th, full sign-off  +15.7 ps    0          +3.4 ps    n/a         976       51912  7,218       twelfth-pass.rst
12-25  rjd_bank    sign-off, PASS       +8.3 ps     0          +3.6 ps    n/a         0         18405  2,576       twelfth-pass.rst
12-25  both        flat timing, slew    +11.9 ps    0          +3.4 ps    n/a         n/a       n/a    n/a         twelfth-pass.rst
12-25  rjd_top     trial, bank pins     +15.7 ps    0          +0.9 ps    n/a         0         n/a    7,670       twelfth-pass.rst
12-25  both        flat timing, trial   +11.8 ps    0          +0.9 ps    n/a         n/a       n/a    n/a         twelfth-pass.rst
12-25  rjd_top     finish, port skew    -14.1 ps    -14.1 ps   +2.4 ps    n/a         0         51912  7,218       twelfth-pass.rst
12-25  rjd_top     full sign-off, OPEN  +15.7 ps    0          +2.4 ps    n/a         976       51912  7,218       twelfth-pass.rst
12-25  both        flat timing (15)     +11.9 ps    0          +2.4 ps    n/a         n/a       n/a    n/a         twelfth-pass.rst
=====  ==========  ===================  ==========  =========  =========  ==========  ========  =====  ==========  ======================
