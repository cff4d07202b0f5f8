.. ============================================================================
.. README.rst : table of the layout and sign-off runs
.. ============================================================================

====
Runs
====

1 Table of Runs
===============

Each run of the flow or of sign-off is given a row in the following table.
Slacks are in ps, setup at SS and hold at the worse of SS and FF, as the
flow read them after extraction unless the stage is sign-off. Overflow is
that of the global route in tracks over its gcell edges, and the DRC count
is the router's. Area is the cell area in um2. A dash marks a figure that
the run did not give. Runs that decided something have a record of their
own, named in the first column.

======================  ==========  ===========  ======  ===========  ======  ======  =====  ===========  ====  ======  ======
Run                     Date        State        Level   Stage        WNS     TNS     Hold   Overflow     DRC   Area    Cells
======================  ==========  ===========  ======  ===========  ======  ======  =====  ===========  ====  ======  ======
top-01 A                2026-12-22  40ad4b4 + t  top     final        +12.3   0       -1.6   139 on 139   0     88,378  46,131
top-01 A sign-off       2026-12-22  40ad4b4 + t  top     sign-off     -12.6   -132.8  -84.1  -            -     -       -
top-02 B                2026-12-22  40ad4b4 + t  top     final        -3.1    -3.1    +1.5   -            0     88,751  45,881
top-02 C                2026-12-22  40ad4b4 + t  top     final        -1.7    -3.0    +4.2   -            0     -       -
top-02 D                2026-12-22  40ad4b4 + t  top     final        +21.8   0       -3.4   -            0     -       42,667
top-02 E                2026-12-22  40ad4b4 + t  top     final        -0.8    -0.8    -0.7   78 on 78     0     88,296  42,473
top-02 E sign-off       2026-12-22  40ad4b4 + t  top     sign-off     >0      0       -0.8   -            -     -       -
top-02 F                2026-12-22  40ad4b4 + t  top     final        -8.3    -22.7   -0.6   -            0     -       42,473
top-02 G                2026-12-22  40ad4b4 + t  top     final        -1.0    -1.0    +4.3   78 on 78     0     88,330  43,033
top-02 G sign-off       2026-12-22  40ad4b4 + t  top     sign-off     +20.0   0       +4.6   -            -     -       -
tile-01-route           2026-12-22  40ad4b4 + t  tile    final        +64.8   0       +5.2   40 on 37     0     5,955   37,310
tile-02-signoff         2026-12-22  40ad4b4 + t  tile    sign-off     +62.6   0       +5.2   -            0     5,920   37,310
tile-03-route           2026-12-22  40ad4b4 + t  tile    final        +70.9   0       +7.8   43 on 36     0     5,969   37,494
tile-04-route           2026-12-22  40ad4b4 + t  tile    final        +81.0   0       +9.6   34 on 30     0     5,980   37,681
tile-05-signoff         2026-12-22  40ad4b4 + t  tile    sign-off     +75.7   0       +8.5   -            0     5,945   37,681
tile-06-power           2026-12-22  b460cf2 + t  tile    power, ir    -       -       -      -            -     -       -
tile-07-route           2026-12-22  5bf3c4a + t  tile    final        +57.6   0       +8.4   53 on 46     0     5,946   37,410
tile-08-signoff         2026-12-22  5bf3c4a + t  tile    sign-off     +59.7   0       +9.0   -            0     5,911   37,410
tile-09-partial         2026-12-22  5bf3c4a + t  tile    tests, ir    -       -       -      -            -     -       -
tile-10-signoff         2026-12-22  5bf3c4a + t  tile    sign-off     +59.7   0       +9.0   -            0     5,911   37,410
tile-11-partial         2026-12-22  5bf3c4a + t  tile    mutants      -       -       -      -            -     -       -
tile-12-signoff         2026-12-22  6974e84 + t  tile    sign-off     +59.7   0       +9.0   -            0     5,911   37,410
top-03-signoff          2026-12-22  6974e84      top     sign-off     +9.6    0       +1.4   -            0     5,172   43,148
top-04 A                2026-12-22  1547a02 + t  top     final        +11.2   0       +6.4   -            0     -       42,923
top-04 B                2026-12-22  1547a02 + t  top     power, ir    +17.5   0       -1.8   -            0     -       -
top-04 C                2026-12-22  1547a02 + t  top     final        +12.7   0       -2.0   -            0     -       43,493
top-04 D                2026-12-22  1547a02 + t  top     slack        +11.9   0       +7.2   -            0     -       47,170
top-04 E                2026-12-22  1547a02 + t  top     final        +12.7   0       +7.3   -            0     -       46,624
top-04 F                2026-12-22  1547a02 + t  top     slack        +12.2   0       +6.2   -            0     -       46,223
tile-13-signoff         2026-12-22  83db9a4      tile    sign-off     +59.7   0       +9.0   -            0     5,911   37,410
top-05-signoff          2026-12-22  83db9a4      top     sign-off     +12.2   0       +6.2   -            0     5,338   46,215
tile-14-signoff         2026-12-22  23d5f09      tile    sign-off     +59.7   0       +9.0   -            0     5,911   37,410
top-06-signoff          2026-12-22  23d5f09      top     sign-off     +12.2   0       +6.2   -            0     5,338   46,215
tile-15-signoff         2026-12-22  a60a08e      tile    sign-off     +59.7   0       +9.0   -            0     5,911   37,410
top-07-signoff          2026-12-22  a60a08e      top     sign-off     -23.1   -23.1   -      -            -     -       -
tile-16-signoff         2026-12-22  6ba0e4b      tile    sign-off     +59.7   0       +9.0   -            0     5,911   37,410
top-08-signoff          2026-12-22  6ba0e4b      top     sign-off     +7.8    0       +7.0   -            0     5,239   44,377
clock-02 tile cand3     2026-12-23  cdf8f48      tile    final        +71.2   0       +10.1  -            0     5,852   35,479
clock-02 top M12        2026-12-23  cdf8f48      top     final        +18.8   0       +11.6  -            0     4,660   36,080
tile-17-signoff         2026-12-23  cdf8f48      tile    sign-off     +75.6   0       +6.6   -            0     5,852   35,479
top-09-signoff          2026-12-23  cdf8f48      top     sign-off     +25.3   0       +2.7   -            0     4,660   36,080
tile-18-release         2026-12-23  2ea11fa      tile    release      +75.6   0       +6.6   -            0     5,852   35,479
top-10-release          2026-12-23  2ea11fa      top     release      +25.3   0       +2.7   -            0     4,660   36,080
eco-01 tile             2026-12-23  5945c49      tile    ECO          +71.2   0       +10.1  -            0     5,853   35,488
tile-19-eco             2026-12-23  5945c49      tile    sign-off     +75.7   0       +7.4   -            0     5,853   35,488
top-11-eco              2026-12-23  5945c49      top     sign-off     +25.3   0       +2.7   -            0     4,660   36,080
tile-20-release         2026-12-23  0561862      tile    release      +75.7   0       +7.4   -            0     5,853   35,488
top-12-release          2026-12-23  0561862      top     release      +25.3   0       +2.7   -            0     4,660   36,080
tile-21-signoff         2026-12-23  2ba2d28      tile    sign-off     +68.3   0       +8.0   -            0     5,819   35,273
top-13-signoff          2026-12-23  2ba2d28      top     sign-off     +28.2   0       +3.2   -            0     4,610   37,066
tile-22-signoff         2026-12-23  fab2ed0      tile    sign-off     +68.3   0       +8.0   -            0     5,819   35,273
top-14-signoff          2026-12-23  fab2ed0      top     sign-off     +28.2   0       +3.2   -            0     4,610   37,066
tile-23-release         2026-12-23  d21358e      tile    release      +68.3   0       +8.0   -            0     5,819   35,273
top-15-release          2026-12-23  d21358e      top     release      +28.2   0       +3.2   -            0     4,610   37,066
tile-24-signoff         2026-12-23  bed8522      tile    sign-off     +64.6   0       +9.4   -            0     5,829   35,340
top-16-signoff          2026-12-23  bed8522      top     sign-off     +32.0   0       +10.1  -            0     4,672   35,989
tile-25-signoff         2026-12-23  acf8f9b      tile    sign-off     +64.6   0       +9.4   -            0     5,829   35,340
top-17-signoff          2026-12-23  acf8f9b      top     sign-off     +13.7   0       +10.1  -            0     4,614   36,951
tile-26-release         2026-12-23  7c859d0      tile    release      +64.6   0       +9.4   -            0     5,829   35,340
top-18-release          2026-12-23  7c859d0      top     release      +13.7   0       +10.1  -            0     4,614   36,951
tile-27-signoff         2026-12-24  f48ede1      tile    sign-off     +64.6   0       +9.4   -            0     5,829   35,340
top-19-signoff          2026-12-24  f48ede1      top     sign-off     +32.6   0       +10.2  -            0     4,615   36,956
tile-28-release         2026-12-24  7351bf4      tile    release      +64.6   0       +9.4   -            0     5,829   35,340
top-20-release          2026-12-24  7351bf4      top     release      +32.6   0       +10.2  -            0     4,615   36,956
tile-29-signoff         2026-12-24  b5e667e      tile    sign-off     +89.1   0       +8.1   -            0     5,834   35,411
top-21-signoff          2026-12-24  b5e667e      top     sign-off     +30.3   0       +10.2  -            0     4,637   34,627
tile-30-release         2026-12-24  9c6d5e9      tile    release      +89.1   0       +8.1   -            0     5,834   35,411
top-22-release          2026-12-24  9c6d5e9      top     release      +30.3   0       +10.2  -            0     4,637   34,627
clock-03 dev            2026-12-24  e2d195e + t  top     final        +20.8   0       +8.1   -            0     -       36,216
clock-03 dev sign-off   2026-12-24  e2d195e + t  top     slack        +41.7   0       +10.0  -            -     -       -
clock-03 b13            2026-12-24  fed5c71      top     final        +17.9   0       +10.2  -            0     -       34,744
clock-03 b13 sign-off   2026-12-24  fed5c71      top     slack        +32.9   0       +10.5  -            -     -       -
clock-03 b18 sign-off   2026-12-24  fed5c71 + t  top     slack        +41.6   0       +8.7   -            -     -       -
tile-31-signoff         2026-12-24  4705a37      tile    sign-off     +89.1   0       +8.1   -            0     5,834   35,411
top-23-signoff          2026-12-24  4705a37      top     sign-off     +32.9   0       +10.5  -            0     4,614   34,744
tile-32-release         2026-12-24  541fe4f      tile    release      +89.1   0       +8.1   -            0     5,834   35,411
top-24-release          2026-12-24  541fe4f      top     release      +32.9   0       +10.5  -            0     4,614   34,744
tile-33-signoff         2026-12-25  656dc54      tile    sign-off     +89.1   0       +8.1   -            0     5,834   35,411
top-25-signoff          2026-12-25  656dc54      top     sign-off     +32.9   0       +10.5  -            0     4,614   34,744
tile-34-signoff         2026-12-25  2fe4157      tile    sign-off     +89.1   0       +8.1   -            0     5,834   35,411
top-26-signoff          2026-12-25  2fe4157      top     sign-off     +32.9   0       +10.5  -            0     4,614   34,744
tile-35-release         2026-12-25  12cdb87      tile    release      +89.1   0       +8.1   -            0     5,834   35,411
top-27-release          2026-12-25  12cdb87      top     release      +32.9   0       +10.5  -            0     4,614   34,744
======================  ==========  ===========  ======  ===========  ======  ======  =====  ===========  ====  ======  ======

The state ``40ad4b4 + t`` is commit 40ad4b4 with the working tree of the
day, which held the flow scripts named in each record, and ``b460cf2 + t``
and ``5bf3c4a + t`` are those commits with the working tree. In
``6974e84 + t`` the working tree held the bench's order run half written, and
in ``1547a02 + t`` the grid and hold repair changes of the top-03 record,
which were built in a side folder. Runs
tile-24-signoff and top-16-signoff are trial t5 of record IR 01, whose top
failed the scan checks and was withdrawn; runs tile-25-signoff to
top-18-release build t5 again with the chain trace mended, and are the
first build of Release 1.2 (record Release 03). Runs tile-27-signoff to
top-20-release add the top's SS pads and the trim of its delay cells, and
are the second build of Release 1.2 (record Release 04). Runs
tile-29-signoff to top-22-release add the tile's two hold passes, its late
clock gates in SLVT and its register delay cells, and the top's grown strip
cells, and are the third build (record Release 05). Runs clock-03 dev are the top with the clock trunk of record Clock 03 on
the Release 1.2 tile, where the working tree held that record's flow, and
its sign-off row is sign-off's slack check alone. Run clock-03 b13 is the
top with the tile taps halfway up the spine, whose layout ``make final``
gives at fed5c71, and clock-03 b18 the same flow without grown strip cells
on the tile without its valid-input budget. Runs tile-31-signoff to
top-24-release are Release 1.3 (record Release 06), whose tile is that of
Release 1.2. Runs tile-33-signoff to top-27-release are Release 1.4 (record
Release 07), with the layouts of Release 1.3; top-25-signoff failed on its
mutants check alone, which could not build the new shift bench. Record
trial-02 holds RTL simulations only and has no row. The trial runs of
record IR 01 (e0 to e5, b1 to b10, t1 to t5, n1, n2, g1, g2, s1, v1 and A
to I2) stand in that record's tables, not here. The tile's
overflow is that of its first global route, which its later passes brought
to 0 on every layer.
