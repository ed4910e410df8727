.. ===========================================================================
.. index.rst -- table of runs
.. ===========================================================================

=================
Brolga-PLE runs
=================

1 Table of runs
===============

Every run that decided something is listed in the following table. Timing is
at the slow corner (1.08 V, 125 C) in func_on, with ideal clocks and the
placement estimate of the parasitics, 5% derates and the clock uncertainties.
Area is the standard-cell area that OpenROAD reports as design area, macros
included. Hold, overflow and DRC are given only where the run reached them.

=========  =======  =============  ========  ========  ======  ========  =====  ========================
Run        Commit   Stage          WNS (ns)  TNS (ns)  Hold    Overflow  DRC    Area (um2), utilization
=========  =======  =============  ========  ========  ======  ========  =====  ========================
size-1     c849fbf  synthesis                                                   see learn_depth.rst
size-2     9a52534  synthesis                                                   see learn_depth.rst
size-3     a96315a  synthesis                                                   see learn_depth.rst
place-1    a96315a  placement      -8.24     -13,137                            1,689,073, 46%
place-2    a96315a  placement      -0.60     -10.3                              1,702,525, 46%
place-3    d1f68ab  placement      -0.17     -1.96                              1,717,267, 46.5%
place-4    db6de3d  placement      -0.37     -1.95                              1,736,991, 47%
cts-7      f197834  clock tree     -0.64               -2.77                    see clock_tree.rst
groute-3   38dd2b4  global route   -1.10     -112.33   -0.26   0                1,816,253, 49%
route-1    38dd2b4  routed         -4.71     -1,326    -0.30   0         9,895  sign-off run 1
route-2    2d45c0a  routed         -3.67     -3,918    -0.33   0         0      see signoff.rst
place-5    5009303  placement      -0.72     -23.95                             47.0%
place-6    fec2bbe  placement      +0.30     0                                  1,738,914, 47%
groute-4   fec2bbe  global route   -0.29     -10.44    -0.21   0                1,814,834, 49%
route-3    fec2bbe  routed         -2.62     -1,412    -0.41   0         0      see full_pass.rst
groute-5   28ff410  global route   -1.35     -270.1    -0.50   0                1,822,747, 49%
route-4    28ff410  routed         -0.88     -176.5    -0.16   0         0      see full_pass.rst
eco-1      a4738a1  routed repair  -0.63     -103.3    +0.010            0      working copy, on route-4
place-7    2de2fe2  placement      +0.21     0                                  1,738,572, 50%
groute-6   2de2fe2  global route   -5.81               -0.99   31               first route, run stopped
place-8    0a4f1d0  placement      +0.15     0                                  1,739,909, 50%
cts-8      0a4f1d0  clock tree     -0.88     -128.8    -2.76                    flops 2.56 to 3.16 (estimate)
groute-7   809ef7f  global route   -2.49     -968.0    +0.03   0                1,834,285, 52%
route-5    809ef7f  routed         -3.26     -368.7    +0.06   0         0      61 antenna nets
eco-2      809ef7f  routed repair  -2.38     -301.4    +0.06   0         0      1,838,792, 53%; 78 antenna nets
place-9    1c3f0f2  placement      -1.04     -3.36                              35 chained buffers, stopped
place-10   a126981  placement      -0.07     -0.10                              1,768,083, 50%
cts-9      a126981  clock tree     -1.90     -29.53    -2.68                    flops 2.79 to 3.08 (estimate)
groute-8   a126981  global route   -1.45               +0.05   480              after first repair, run stopped
place-11   3dbe227  placement      -0.04     -0.04                              1,770,977, 50%
cts-10     3dbe227  clock tree     -2.24     -37.54    -2.77                    flops 2.76 to 3.15 (estimate)
groute-9   3dbe227  global route   -7.67               -0.83   1                first route, before repair
groute-10  3dbe227  global route   -2.69     -350.8                             first repair stopped at 2,500 iterations
place-12   640910c  placement      -0.94     -47.59                             31,000 cells at synthesis
cts-11     640910c  clock tree     -2.36     -91.51    -2.80                    flops 2.89 to 3.16 (estimate)
groute-11  640910c  global route   -8.14               -1.43   69               first route, Metal2 to Metal5
groute-12  640910c  global route   -1.65     -129.1                             first repair; then crashed
groute-13  97fdcfb  global route   -3.02               -0.04   0                first route up to TopMetal1, trial
groute-14  b9c3491  global route   -2.71               +0.08   0                run 10, up to TopMetal1, stopped
groute-15  cb0b726  global route   -8.26               -0.32   70               run 12, first route
groute-16  cb0b726  global route   -2.74     -183.8    +0.09   61               run 12, second repair; stopped
place-13   3e15e49  placement      -0.39     -0.59                              1,748,796, 50%; 29,283 cells
cts-12     3e15e49  clock tree     -2.31     -33.77    -2.70                    flops 2.87 to 3.11 (estimate)
groute-17  3e15e49  global route   -4.60               -0.59   303              run 13, first route
groute-18  3e15e49  global route   -2.86               -0.03   295              run 13, repaired route; stopped
place-14   3e15e49  placement      +0.21     0                                  trial, descriptor pins north
groute-19  3e15e49  global route   -5.59               -0.19   3,197            trial, first route; stopped
place-15   30bea7f  placement      -0.51     -0.51                              run 14a, working copy; stopped
place-16   30bea7f  placement      0.00      0                                  run 15a, working copy
cts-13     30bea7f  clock tree     -1.99                                        run 15a
groute-20  30bea7f  global route   -24.52              -0.52   64               run 15a, first route; stopped
groute-21  30bea7f  global route   -22.52              -0.42   126              run 15b, first route; stopped
place-17   3b85424  placement      0.00      0                                  run 16; 1,749,884, 50%
cts-14     3b85424  clock tree     -2.22     -30.87    -2.65                    run 16, flops 2.72 to 3.07 (estimate)
groute-22  3b85424  global route   -3.42               -0.40   0                run 16, first route
groute-23  3b85424  global route   -0.54               -0.06   0                run 16, repaired route; stage stopped
                                                                                in its antenna round (GRT-0183)
groute-24  47faa1a  global route   -0.07     -0.29     +0.08   0                run 16, stage end; 71 electrical violators
route-6    47faa1a  routed         -0.59     -4.56     +0.01   0         0      run 16; 297 antenna nets
eco-3      47faa1a  routed repair  -0.19     -0.28     +0.03             0      run 16
final-1    47faa1a  final          -0.343    -1.125    +0.015  0         136    run 16 sign-off; 1,838,275, 53%;
                                                                                2 antenna nets; DRC: NW.b1
place-18   cc68e83  placement      0.00      0                                  run 17
cts-15     cc68e83  clock tree     -1.95     -26.39    -2.80                    run 17
groute-25  cc68e83  global route   -4.08               -0.08   0                run 17, first route
groute-26  cc68e83  global route   -0.54     -0.66     +0.07   0                run 17, stage end
route-7    cc68e83  routed         -0.92     -5.98     +0.02   0         0      run 17; 309 antenna nets
eco-4      cc68e83  routed repair  -0.27               -0.088            0      run 17
final-2    cc68e83  final          -0.33     -1.07     +0.03   0         0      run 17, flow report; 1,837,894, 53%;
                                                                                1 antenna net; not signed off
final-3    cc68e83  final          -0.335    -1.07     +0.053  0         0      run 17 sign-off; 1 antenna net
place-19   0784f87  placement      -0.09     -0.22                              run 18; 1,751,136, 50%
cts-16     0784f87  clock tree     -2.06     -32.86    -2.74                    run 18
groute-27  0784f87  global route   -0.21     -1.15     +0.01   0                run 18, stage end
route-8    0784f87  routed         -0.71     -76.04    +0.02   0         0      run 18; 288 antenna nets
eco-5      0784f87  routed repair  -0.507              +0.023            0      run 18
final-4    0784f87  final          -0.680    -0.99     +0.020  0         0      run 18 sign-off; 1,850,498, 53%;
                                                                                0 antenna nets, 3 load pins
place-20   2f4b278  placement      -0.29     -0.47                              run 19; 1,758,570, 50%
cts-17     2f4b278  clock tree     -2.15     -30.36    -2.67                    run 19, measured macro taps
groute-28  2f4b278  global route   -0.24     -1.48     +0.08   0                run 19, stage end
route-9    2f4b278  routed         -0.77     -5.26     +0.03   0         0      run 19
eco-6      2f4b278  routed repair  -0.677              +0.027            0      run 19
final-5    2f4b278  final          -0.74     -2.19     +0.05   0                run 19, flow report; die 3.606 mm2
eco-7      c75c861  routed repair  +0.119              -0.084            0      run 19b, on route-9; long-wire
                                                                                buffers
final-6    c75c861  final          +0.060    0         +0.054  0         0      run 19b sign-off; 1,860,842, 53%;
                                                                                1 antenna net, 1 load pin
place-21   dd9b829  placement      0.00      0                                  run 20; 1,758,084, 50%
cts-18     dd9b829  clock tree     -2.12     -28.44    -2.74                    run 20
groute-29  9fcd9b1  global route   -0.03     -0.03     -0.13   0                run 20, stage end (cross-rail
                                                                                margin included in hold)
route-10   9fcd9b1  routed         -0.69     -3.87     +0.04   0         0      run 20; 349 antenna nets
eco-8      f8ed52d  routed repair  -0.675              +0.041            0      run 20
final-7    f8ed52d  final          -0.778    -83.42    +0.042  0         0      run 20 sign-off; 1,864,676, 53%;
                                                                                0 antenna nets
eco-9      a99ed43  routed repair  +0.123              +0.041            0      run 20b, on route-10
final-8    a99ed43  final          +0.11     0         +0.03   0                run 20b, flow report; 0 antenna
                                                                                nets, 4 electrical pins
place-22   38fc909  placement      0.00      0                                  run 21; 1,758,084, 50%
cts-19     38fc909  clock tree     -2.12     -28.44    -2.74                    run 21, tree without non-default
                                                                                rules
groute-30  7c8a6d5  global route   -0.78     -1.08     +0.08   0                run 21's first try, stage end
                                                                                (margin through the reset bypass)
groute-31  38fc909  global route   -0.04     -0.04     +0.08   0                run 21, stage end; 1,856,725, 53%
route-11   38fc909  routed         -0.73     -5.31     +0.03   0         0      run 21; 356 antenna nets
eco-10     38fc909  routed repair  +0.072              +0.026            0      run 21
final-9    38fc909  final          -0.083    -0.16     +0.024  0         0      run 21 sign-off; 1,862,190, 53%;
                                                                                1 antenna net, 181 unbuffered
                                                                                ports
fix-1      e20fd34  last repair    +0.161              +0.024                   run 21e, on final-9's diode
                                                                                rounds; 2 antenna nets before
                                                                                its own diode rounds
final-10   e6dc29e  final          +0.161    0         +0.024  0         0      run 21e sign-off (by hand);
                                                                                0 antenna nets, 181 unbuffered
                                                                                ports
place-23   fe0ab52  placement      0.00      0                                  run 22, port buffers;
                                                                                1,761,516, 50%
cts-20     fe0ab52  clock tree     -2.22     -35.00    -2.65                    run 22
groute-32  fe0ab52  global route   -0.10     -0.50     +0.08   0                run 22, stage end; 1,858,509, 53%
route-12   fe0ab52  routed         -0.80     -6.72     +0.01   0         0      run 22; 284 antenna nets
eco-11     fe0ab52  routed repair  +0.007              +0.037            0      run 22
fix-2      e6dc29e  last repair    +0.117              +0.034                   run 22
final-11   e6dc29e  final          +0.117    0         +0.055  0         0      run 22 sign-off; 1,863,471, 53%;
                                                                                0 antenna nets
cts-21     b1bac90  clock tree     -2.32     -41.31    -2.68                    runs 23 and 24, aimed at extracted
                                                                                arrival; flops 2.71 to 3.00
                                                                                (predicted once extracted)
groute-33  b1bac90  global route   -0.01     -0.05     +0.08   0                runs 23 and 24, stage end;
                                                                                1,858,197, 53%
route-13   b1bac90  routed         -0.54     -3.76     +0.01   0         0      run 23; 279 antenna nets;
                                                                                clock window passes
eco-12     b1bac90  routed repair  +0.039              +0.048            0      run 23
fix-3      b1bac90  last repair    +0.171              +0.046                   run 23
final-12   b1bac90  final          +0.17     0         +0.05   0                run 23, flow report; 1,862,604,
                                                                                53%; clock window passes
place-24   b1bac90  placement      0.00      0                                  run 24, clean checkout;
                                                                                1,761,516, 50%
route-14   b1bac90  routed         -0.54     -3.61     +0.01   0         0      run 24; 281 antenna nets
eco-13     b1bac90  routed repair  +0.041              +0.048            0      run 24
fix-4      b1bac90  last repair    +0.178              +0.048                   run 24
final-13   b1bac90  final          +0.178    0         +0.048  0         0      run 24 sign-off: record fails
                                                                                (excepted endpoints); 1,862,677,
                                                                                53%; clock window passes,
                                                                                cross-rail hold -0.022
groute-34  5a721cc  global route   -0.08     -0.27     +0.09   0                run 25, scan inputs in the
                                                                                cross-rail margin; 1,859,425, 53%
route-15   5a721cc  routed         -0.70     -5.11     +0.03   0         0      run 25; 264 antenna nets
eco-14     5a721cc  routed repair  +0.092              +0.033            0      run 25
fix-5      5a721cc  last repair    +0.164              +0.034                   run 25
final-14   5a721cc  final          +0.164    0         +0.034  0         0      run 25 sign-off: antenna (1 net)
                                                                                and record fail; clock window
                                                                                and cross-rail pass
route-16   67d7846  routed         -0.70     -5.11     +0.03   0         0      run 26, clean checkout; as
                                                                                route-15, 264 antenna nets
eco-15     67d7846  routed repair  +0.092              +0.033            0      run 26
fix-6      67d7846  last repair    +0.156              +0.035                   run 26
final-15   67d7846  final          +0.155    0         +0.035  0         0      run 26 sign-off: SIGNOFF PASS,
                                                                                and with --release; 1,864,523,
                                                                                53%; every project check passes
final-16   2afa173  final          +0.148    0         +0.035  0         0      run 27 sign-off: record fails
                                                                                (excepted endpoints); every
                                                                                project check passes
final-17   83cfd24  final          +0.15     0         +0.04   0                run 28, make final (flow's timing);
                                                                                repeats run 27
final-18   67d7846  final          +0.16     0         +0.04   0                run 26's twin from run 28's 8_eco;
                                                                                repeats run 26 to the instance
place-25   a94552c  placement      0.00      0                                  run 29; 88 spare groups, slew
                                                                                limit; 1,800,252, 51%
cts-22     a94552c  clock tree                                                  run 29; predicted 2.479 to 2.942 ns,
                                                                                skew 0.463 ns
groute-35  4d95249  global route   -0.56     -2.79     +0.06   0                run 29; 20 antenna nets on the
                                                                                global routes; 1,925,368, 55%
groute-36  0e8b421  global route   -0.08     -0.22     +0.07   0                antenna part from run 29's
                                                                                6_groute_repaired, last round
                                                                                without margin; 18 antenna nets
route-17   78a7faf  routed                                       0         0      trial on groute-36: fillers only,
                                                                                0 at the 22nd iteration in 25.5 min;
                                                                                decaps then put in, 0 markers
route-18   0029e75  routed         -0.11     -0.70     +0.06   0         0      run 30; 20 antenna nets;
                                                                                114,908 decaps
eco-16     0029e75  routed repair  -1.59     -24.39    +0.06             0      run 30; u_pbb.fanout36188
                                                                                (buf_1, 2.06 ns); 31 antenna nets
eco-17     0029e75  routed repair  -1.71     -28.18    +0.06             0      trial on route-18: fanout split
                                                                                first; not taken
eco-18     0029e75  last repair    +0.152    0         +0.058            0      run 30 (8_fix); 2 antenna nets
                                                                                that the rounds do not mend
route-19   062d04c  routed                                       0         0      run 31, the same as route-18;
                                                                                one round with the diode on the
                                                                                piece: 24 antenna nets to 2
groute-37  63bafa7  global route   -0.18     -0.24     +0.06   0                1,927,799, 55%; run 32;
                                                                                23 antenna nets
route-20   63bafa7  routed         -0.74     -2.72     +0.03   0         0      run 32; 32 antenna nets;
                                                                                114,669 decaps
eco-19     528e361  routed repair  -0.53     -13.24    +0.03             0      run 32; routed rounds 40, 1, 0
groute-38  b0903eb  global route   -0.18     -0.24     +0.06   0                run 33, the figures of groute-37;
                                                                                23 antenna nets
route-21   b0903eb  routed         -0.78     -2.25     +0.03   0         0      run 33; 33 antenna nets;
                                                                                114,669 decaps
eco-20     b0903eb  routed repair  -0.77     -24.81    +0.03             0      run 33; routed rounds 31, 1, 2, 0;
                                                                                the same at 0a02b63
eco-21     b0903eb  last repair                                                 run 33; stopped, GRT-0232 in the
                                                                                incremental global route
eco-22     0a02b63  last repair    +0.176    0         +0.031            0      run 33 (8_fix), congestion left
                                                                                to the router; round after: 0 nets
final-19   0a02b63  final          +0.18     0         +0.03   0         0      run 33; sign-off PASS; clock
                                                                                window 2.441 to 3.008 ns
clock-1    289fefc  routed trial                                         0      on final-19: 72 clock nets with
                                                                                double spacing; window 2.319 to
                                                                                2.865 ns (section 14.4)
cts-23     0d0e79c  clock tree     -2.14     -35.65    -2.72                    run 34; 72 nets spaced; predicted
                                                                                2.481 to 2.937 ns
groute-39  0d0e79c  global route   -0.42     -11.26    +0.08   0                1,934,374, 55%; run 34;
                                                                                17 antenna nets
route-22   0d0e79c  routed         -0.17     -2.03     +0.06   0         0      run 34; 31 antenna nets; clock
                                                                                window 2.307 to 2.925 ns
eco-23     0d0e79c  routed repair  -0.36     -2.08     +0.05             0      run 34 (8_eco)
cts-24     662d37f  clock tree     -2.22     -38.32    -2.79                    run 35; corrections of run 34;
                                                                                predicted 2.494 to 2.935 ns
groute-40  662d37f  global route   -0.41     -6.28     +0.07   0                run 35
route-23   662d37f  routed         -0.52     -23.76    +0.05   0         0      run 35; 29 antenna nets; clock
                                                                                window 2.451 to 2.944 ns, lead
                                                                                0.233 to 0.458 ns
cts-25     8704f78  clock tree     -2.22     -38.20    -2.79                    run 36; 93 input registers
                                                                                delayed; predicted 2.492 to
                                                                                2.935 ns, leads from 0.304 ns
groute-41  8704f78  global route   -0.43     -20.09    +0.08   0                1,931,689, 55%; run 36
route-24   8704f78  routed         -0.08     -0.44     +0.05   0         0      run 36; 34 antenna nets; clock
                                                                                window 2.453 to 2.935 ns, lead
                                                                                0.316 to 0.447 ns (PASS)
eco-24     ae2bbfc  routed repair  -0.07     -0.20     +0.05             0      run 36; one tap swapped
                                                                                (section 14.8)
clock-2    b849cd8  routed trial   -2.17               +0.05             0      on route-23, 4 threads: 173
                                                                                clock pins moved; lead 0.129
                                                                                to 0.433 ns
clock-3    ae2bbfc  routed trial   -1.58               +0.05             0      on route-23, 4 threads: 2 taps
                                                                                swapped, 181 registers moved
fix-7      ae2bbfc  last repair    -0.03     -0.05     +0.05             0      run 36; resizer read +0.155 ns
final-21   ae2bbfc  final          -0.03     -0.05     +0.05   0         0      run 36; clock window 2.455 to
                                                                                2.936 ns, lead 0.315 to 0.445 ns
                                                                                (PASS; section 14.8)
fix-8      6aeab6e  second repair  -0.03     -0.04     +0.05             0      run 37 (8_fix2); reverted at
                                                                                4d09b2f (section 14.9)
fix-9      7e2fadd  last repair    -0.11               +0.05             0      trial on run 36's 8_antenna, 3
                                                                                threads; sizing first; reverted
                                                                                at 9472cd1 (section 14.9)
final-20   0d0e79c  final          +0.05     0         +0.05   0         0      run 34 (make gds); window 2.296
                                                                                to 2.924 ns; electrical fails on
                                                                                one tap's slew (section 14.6)
place-20   4daad19  placement      0.00      0                                  1,805,547, 52%; run 38, make
                                                                                signoff in a clean clone
cts-26     4daad19  clock tree     -2.39     -42.94    -2.85                    run 38; predicted 2.493 to
                                                                                2.935 ns
groute-42  4daad19  global route   0.00      0         -0.04   0                1,926,647, 55%; run 38; 25
                                                                                antenna nets
route-25   4daad19  routed         -0.20     -3.48     +0.05   0         0      run 38; 29 antenna nets
eco-25     4daad19  routed repair  -0.69     -17.82    +0.04             0      run 38; 21 clock moves (3 taps,
                                                                                18 buffers)
fix-10     4daad19  last repair    +0.129    0         +0.023            0      run 38; 3 cells resized, resizer
                                                                                read +0.154 ns
final-22   4daad19  final          +0.13     0         +0.02   0         0      run 38, 1,928,499, 55%
                                                                                (section 14.11)
route-26   55f18ee  routed         -0.23               +0.04   0         0      run 40, from a clean clone
                                                                                (section 14.12)
eco-26     605b819  routed repair  -0.44     -5.82                       0      run 40's route; south arm 0.205 ns
                                                                                earlier; window 2.458 to 2.997 ns,
                                                                                skew 0.539 ns
=========  =======  =============  ========  ========  ======  ========  =====  ========================

place-5 is the clean-clone CI run of 5009303, the first with six sites
between the domains at the region's west edge. Its worst path ran from the
always-on copy of AGE_INTERVAL into the switched aging counter's compare
(u_apb.age_copy_q[1]_reg to u_pbb.u_arbiter.age_count[21]_reg), at -0.72 ns.
The log showed that the setup repair had reached -0.21 ns and that the
legalization after it, which sorts the new cells into their domains, lost
the rest. place-6 repairs setup a second time on the legal positions and
meets the target with +0.30 ns; the RTL is unchanged. place-6, groute-4 and
route-3 come from run 3, the make signoff run of a clean clone of fec2bbe,
and groute-5 and route-4 from run 4, a clean clone of 28ff410, whose global
route estimates Metal5 at Metal4's capacitance (runs/full_pass.rst). eco-1 is
the routed repair of a4738a1 on route-4's database in a working copy.

From place-7 on, the flow reads capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one, as sign-off does (runs/closure.rst, section
1), so its figures are not comparable with the rows above. place-7 and
groute-6 are run 5 (clean clone of 2de2fe2 with the RTL of bdbed2c), stopped
after its first global route; place-8 to groute-7 and the rows below are
run 6 (0a4f1d0, the backbone row split under the way channel), whose global
route was resumed from its saved repaired database with the antenna rounds
of 809ef7f (runs/closure.rst). place-9 to groute-8 are run 7 (the RTL of
0087cc5, test_mode free in the flow's SDC, chained repair buffers taken
out), stopped in its global route's antenna repair with the first way row
overflowing; place-11 to groute-9 are run 8 (3dbe227, one APB word register
set per macro row), runs/closure.rst sections 7 and 8. place-12 to groute-12
are run 9 (640910c, learn-queue storage enables), which stopped with a
segmentation fault after its first global-route repair; groute-13 routed run
9's clock-tree database again with signals up to TopMetal1, in a separate
session at 4 threads, and groute-14 is run 10, which routed signals up to
TopMetal1 against the specification's Metal5 and was stopped
(runs/closure.rst, section 9). groute-15 and groute-16 are run 12 (run 9's
stages up to the clock tree with the global route of cb0b726), and
place-13 to groute-18 run 13, a clean clone of 3e15e49; both were stopped
in their global route with overflow left (runs/closure.rst, section 10).
place-14 and groute-19 are a trial on 3e15e49 with the descriptor pins
beside the customer channel, in a working copy (section 10.1).
place-15 to groute-21 are runs 14 and 15, placements of the south row's
result macros in the backbone channel, in working copies of 30bea7f, and
place-17 to groute-23 are run 16, a clone of 3b85424 (runs/closure.rst,
section 11), and groute-24 to final-1 the same run from its clock-tree
database on in a clone of 47faa1a (sections 11.1 and 11.2). final-1 gives
the sign-off run's figures (TNS as the sum of the failing endpoints'
slack, hold at the fast corner, the kit deck's markers).
place-18 to final-2 are run 17, a clone of cc68e83 with the result
macros one row lower, and final-3 its sign-off (section 11.4). place-19 to
final-4 are run 18, a clean clone of 0784f87, place-20 to final-5 run 19,
a clean clone of 2f4b278, whose sign-off was stopped, and eco-7 and final-6
run 19b, a clone of c75c861 that took run 19's routed database through the
new routed repair (runs/closure.rst, section 12). place-21 to final-7 are
run 20, a clean clone of dd9b829 pulled to 9fcd9b1 before its global route
and to f8ed52d before its routed repair, and eco-9 and final-8 run 20b, a
clone of a99ed43 that took run 20's routed database to the final database
without a sign-off run (section 12.5). place-22 to final-9 are run 21, a clone of 38fc909 (its
synthesis from 8156a6d, whose synthesis inputs are the same), and groute-30
its first try at 7c8a6d5; fix-1 and final-10 are run 21e, e20fd34's last
repair on run 21's database after its diode rounds and e6dc29e's diode
rounds after it, outside a full run (sections 12.6 and 12.7). place-23 to
final-11 are run 22, a clone of fe0ab52 pulled to e6dc29e before its diode
rounds, with run 21's synthesis to power grid taken over (section 12.8).
cts-21 to final-12 are run 23, a clone of b1bac90 with run 22's synthesis
to placement taken over, whose sign-off run was stopped once run 24 had
reached its own (section 12.9); place-24 to final-13 are run 24, ``make
signoff`` in a clean checkout of b1bac90 (section 12.10). Run 24's tree and
global route gave the same figures as run 23's; its detailed route
differed from there on. groute-34 to final-14 are run 25, ``make
signoff`` in a clean checkout of 5a721cc with run 24's synthesis, placement
and tree figures (section 12.11). route-16 to final-15 are run 26, ``make signoff`` in a
clean checkout of 67d7846, which repeated run 25's figures up to the routed
repair and is release 1.0 (section 12.13). final-16 is run 27, run 26's twin
pulled to 2afa173 before its diode rounds (section 12.14).
final-17 is run 28, ``make final`` in a clean checkout of 83cfd24, and
final-18 run 26's twin, made from run 28's routed repair with 67d7846's
diode rounds (section 13.1). place-25 to groute-35 are run 29, the flow of
release 1.1 (section 13.5), and groute-36 its global route again with
the last diode round of 0e8b421 (section 13.7). route-17 is the route
trial on groute-36's database, 7 threads (section 13.8); its DRC figure is
the router's own count. route-18 to eco-18 are run 30, ``make signoff
THREADS=8`` in a clone of 78a7faf pulled to 0029e75 before its route stage,
and eco-17 a trial of the routed repair on its route, 6 threads (section
13.9). Their DRC figures are the router's counts. route-19 is run 31,
``make final THREADS=8`` in a clone of 062d04c, stopped in its routed
repair, and the trial round on its route, 4 threads (section 14.1).
groute-37 to eco-19 are run 32, ``make final THREADS=8`` in a clone of
63bafa7 pulled to 528e361 before its antenna rounds and to 8833087 before
its last repair (section 14.2). groute-38 to final-19 are run 33, ``make
gds THREADS=8`` in a clean clone of b0903eb, resumed at 0a02b63 from its
routed repair (section 14.3). Their DRC figures are the router's counts,
and final-19's is the sign-off run's router check. cts-23 to eco-23 are run
34, ``make signoff THREADS=8`` in a clean clone of 0d0e79c with run 33's
synthesis to placement, stopped in its routed repair and resumed as ``make
gds`` (section 14.5), final-20 its final stage; cts-24 to route-23 are
run 35, the same in a clean clone of 662d37f (section 14.6), and cts-25
is run 36, of 8704f78 (section 14.7), with groute-41 and route-24; eco-24
is run 36's routed repair at ae2bbfc, and clock-2 and clock-3 are trials of
the routed clock moves on route-23 (section 14.8); fix-7 and final-21 are
run 36's last repair and final stage at ae2bbfc, and fix-8 is run 37's
second last repair and fix-9 a trial of the last repair with sizing first
(section 14.9). place-20 to final-22 are run 38, ``make signoff
THREADS=8`` in a clean clone of 4daad19 (section 14.11). route-26 is run
40, the same command in a clean clone of 55f18ee, stopped in its routed
repair, and eco-26 the routed repair of 605b819 on its route (section
14.12). Their DRC figures
are the router's counts.

From place-4 on, the timing of routed stages is extracted (OpenRCX, the
platform's rules) at both corners, and the clocks are propagated. Hold is
the worst of the slow and fast corners. The DRC column of the routed runs
counts the markers of the sign-off run's router check. place-4 is the
placement that carried the switched domain's own copy of the slot phase
(place-3's RTL gave -0.61 ns on the slot phase's fanout into u_pbb).

place-1 and place-2 ran on the working tree before it was committed as
d1f68ab; place-2 added setup repair after buffering, and place-3 also carried the
registered counter increments. place-3 is the clean-clone run of .ci/run
(make ci), which took 8 minutes at 8 threads.

2 SRAM read margin
==================

The worst setup slack from each macro's A_DOUT to its read register, read on
the place-3 and place-6 databases with the same settings, is given in the
following table. These figures rest on ideal clocks and estimated wires, and
the clock tree must still clock each read register no earlier than its
macro.

======================  ==================  ==================
Macro group             place-3 slack (ns)  place-6 slack (ns)
======================  ==================  ==================
customer key 512x64     0.686               0.664
customer result 512x16  0.861               0.816
backbone 256x64         1.885               1.596
flood list 512x32       0.722               0.659
======================  ==================  ==================

3 Notes on place-1 to place-3
=============================

place-1 had no setup repair, and repair_design left chains of sg13g2_buf_1
on high-fanout nets. Its worst paths were the switched reset into the read
registers (recovery, -2.46 ns) and the controls of the learn queues
(u_power_seq.ready_q_reg into every entry's storage enable, -8.24 ns):

    u_power_seq.ready_q_reg  ->  u_pbb.u_cust_queue.entry_data[310]_reg   -8.24 (VIOLATED)

The read registers lost their reset, the flush left the storage enable, and
repair_timing -setup with a 0.3 ns margin followed repair_design. place-2
then missed by 0.60 ns on the 32-bit event counters, whose carry started at
the result register's fan-out:

    u_result.res_valid_reg   ->  u_counters.count_q[94]_reg            -0.60

With the increments registered ahead of the carry, place-3 reached -0.17 ns.
Its worst paths are the switched reset into the learn-queue keys and the
held APB table command into u_pbb, which crosses from the south band to the
customer channel:

    u_power_seq.pbb_reset_n_q_reg -> u_pbb.u_cust_queue.entry_key[322]_reg  -0.17
    u_apb.tbl_way_q[0]_reg        -> u_pbb.tbl_rdata[8]_reg                  0.52

4 Global route
==============

groute-1 and groute-2 stopped in the repair after the first global route.
The router's incremental mode makes the resizer legalize every buffer at
once, before the flow has given it a supply domain, and always-on buffers
that it put inside the switched region could not be placed:

    [INFO DPL-0035]  wire30316
    [ERROR DPL-0036] Detailed placement failed.

groute-3 repairs on the routed estimate outside the incremental mode,
sorts the new cells into their domains, legalizes, and routes the whole
design again. The antenna repair's diodes for the macro inputs failed the
same way (46 diodes in the macros' halos), so only layer jumpers are used at
this stage. The first global route read -3.97 ns, which the repair brought to
about 0 ns before legalization. Legalization then moved 150 cells to their
own side of the region edge and left -1.10 ns with 75 slew, capacitance and
fanout violations, which were not repaired again.

5 Routed runs
=============

route-1 was signed off once (runs/signoff.rst, first run). It carried two
faults of the flow. The routed database was written after extraction, which
drops the router's patches, so the router check found 9,890 Min_Area
markers on Metal2 to Metal4. The stage reports read no parasitics after
extraction and showed 0.97 ns of setup slack where the sign-off run read
-4.71 ns. route-2 writes the database first and reads the SPEF back; its own
report (-3.67 ns at the slow corner) now follows the sign-off figure.

The routed repair stage (flow/eco.tcl) runs on route-2 with its timing and
diode repairs switched off. On route-1, hold repair of 416 endpoints had not
finished after 15 minutes, since the resizer legalizes and reroutes after
every move on a routed database, and diode repair stopped with DPL-0036 and
left 769 diodes that detailed placement could not legalize (DPL-0017).
