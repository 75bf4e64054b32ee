Runs
====

One line per run that reached a stage, newest last. Slack is at the slow
corner with the func constraints, in ps; hold at the fast corner once the
clock tree is built. Overflow is the global router's count of tracks over
capacity (its estimate at placement). Area is standard-cell area without
fill, taps or macros. The record named in the last column gives the paths,
the diagnosis and the fix.

============= ======== ============== ======= ===== ===== ======== ======= ======== ===================
Run           Level    Stage          WNS     TNS   Hold  Overflow DRC     Area um2 Record
============= ======== ============== ======= ===== ===== ======== ======= ======== ===================
synth-1       cva_tile synthesis      +3 est. 0     n/a   n/a      n/a     4,546    first-synthesis.rst
synth-1       cva_top  synthesis      -7 est. n/a   n/a   n/a      n/a     4,204    first-synthesis.rst
place-1       cva_tile detailed place +31.5   0     n/a   711 est. n/a     5,159    first-placement.rst
place-1       cva_top  detailed place +19.2   0     n/a   1 est.   n/a     5,266    first-placement.rst
route-1       cva_tile clock tree     +13.5   0     +10.0 n/a      n/a     5,444    first-route.rst
route-1       cva_tile ECO            +18.7   0     +13.2 0        0       5,586    first-route.rst
route-1       cva_top  clock tree     -9.8    -15.0 +6.5  n/a      n/a     5,588    first-route.rst
route-1       cva_top  ECO            +38.4   0     +8.9  0        0       5,750    first-route.rst
grid-2        cva_top  clock tree     +2.7    0     +7.3  n/a      n/a     5,592    top-grid.rst
grid-2        cva_top  ECO            +32.4   0     +8.0  0        0       5,723    top-grid.rst
grid-3        cva_top  clock tree     -34.0   -71.5 +7.8  n/a      n/a     5,532    top-grid.rst
grid-3        cva_top  ECO            +20.1   0     +8.9  0        0       5,727    top-grid.rst
drc-fix-1     cva_top  ECO            +24.8   0     +6.7  0        0       6,015    top-signoff.rst
tile-route-2r cva_tile sign-off       +23.0   0     +12.2 n/a      0       5,592    first-signoff.rst
top-route-3r  cva_top  sign-off       +12.6   0     +8.4  n/a      2 rules 5,727    top-signoff.rst
flat-r3       cva_top  flat timing    +12.4   0     +8.9  n/a      n/a     n/a      top-signoff.rst
hold-0        cva_top  ECO            +20.1   0     +8.9  0        0       5,727    top-hold.rst
tile-hold-1   cva_tile ECO            +13.4   0     +12.8 0        0       5,496    top-hold.rst
hold-1        cva_top  ECO            +5.9    0     +10.6 0        0       5,678    top-hold.rst
hold-2        cva_top  ECO            +25.2   0     +5.3  0        0       5,823    top-hold.rst
hold-3        cva_tile ECO            +15.1   0     +6.4  0        0       5,410    top-hold.rst
hold-3        cva_top  ECO            +25.2   0     +2.4  0        0       5,597    top-hold.rst
hold-3        cva_top  flat timing    +15.1   0     +2.4  n/a      n/a     n/a      top-hold.rst
hold-4        cva_tile ECO            +12.6   0     +6.2  0        0       5,417    top-hold.rst
hold-4        cva_top  ECO            +49.2   0     +2.7  0        0       5,583    top-hold.rst
hold-4        cva_tile slack only     +16.0   0     +4.2  n/a      n/a     5,417    top-hold.rst
hold-4        cva_top  slack only     +46.9   0     +1.3  n/a      n/a     5,583    top-hold.rst
full-frame-1  cva_top  RTL bench      n/a     n/a   n/a   n/a      n/a     n/a      full-frame.rst
release-1.0   cva_tile ECO            +12.6   0     +6.2  0        0       5,417    release-1.0.rst
release-1.0   cva_top  ECO            +14.1   0     +2.2  0        0       5,560    release-1.0.rst
release-1.0   cva_tile sign-off       +16.0   0     +4.2  n/a      0       5,423    release-1.0.rst
release-1.0   cva_top  sign-off       +18.3   0     +2.2  n/a      0       5,560    release-1.0.rst
release-1.0   cva_top  flat timing    +12.6   0     +2.6  n/a      n/a     n/a      release-1.0.rst
drc-seed-2    cva_top  sign-off drc   n/a     n/a   n/a   n/a      0       5,560    top-drc.rst
power-1       cva_tile ECO            +17.9   0     +6.4  0        0       5,394    power-recovery.rst
power-1       cva_tile sign-off power n/a     n/a   n/a   n/a      n/a     5,394    power-recovery.rst
power-1       cva_top  clock tree     -122.5  -496  +3.0  n/a      n/a     5,574    power-recovery.rst
hold-margin   cva_tile ECO            +15.9   0     +5.9  0        0       5,415    hold-margin.rst
hold-margin   cva_top  ECO            +5.0    0     +6.2  0        0       5,627    hold-margin.rst
hold-margin   cva_tile slack only     +16.0   0     +6.0  n/a      n/a     5,415    hold-margin.rst
hold-margin   cva_top  slack only     +5.0    0     +6.3  n/a      n/a     5,627    hold-margin.rst
hold-margin   cva_top  flat timing    +5.0    0     +6.1  n/a      n/a     n/a      hold-margin.rst
hold-margin-r cva_top  ECO            +63.5   0     +6.3  0        0       5,607    hold-margin.rst
hold-margin-r cva_top  slack only     +63.6   0     +6.3  n/a      n/a     5,607    hold-margin.rst
hold-margin-r cva_top  flat timing    +15.9   0     +6.1  n/a      n/a     n/a      hold-margin.rst
flow-power-1  cva_tile power, place   n/a     n/a   n/a   n/a      n/a     n/a      power-breakdown.rst
flow-power-1  cva_tile power, CTS     n/a     n/a   n/a   n/a      n/a     n/a      power-breakdown.rst
flow-power-1  cva_tile power, ECO     n/a     n/a   n/a   n/a      n/a     n/a      power-breakdown.rst
power-2       cva_tile ECO            +6.1    0     +5.8  0        0       5,463    power-recovery.rst
power-2       cva_tile sign-off power n/a     n/a   n/a   n/a      n/a     5,463    power-recovery.rst
margin-1      cva_tile ECO            +34.5   0     +6.3  0        0       5,435    power-recovery.rst
full-frame-2  cva_top  RTL bench      n/a     n/a   n/a   n/a      n/a     n/a      full-frame.rst
rc-1          cva_tile ECO            +38.0   0     +6.0  0        0       5,439    release-1.1.rst
rc-1          cva_top  ECO            +20.7   0     +6.3  0        0       5,616    release-1.1.rst
rc-1          cva_tile sign-off       +38.0   0     +5.7  n/a      0       5,445    release-1.1.rst
rc-1          cva_top  flat timing    +16.5   0     +6.3  n/a      n/a     n/a      release-1.1.rst
rc-1          cva_top  sign-off       +20.9   0     +6.3  n/a      0       5,616    release-1.1.rst
flow-power-2  cva_tile power, place   n/a     n/a   n/a   n/a      n/a     n/a      power-breakdown-1.1.rst
flow-power-2  cva_tile power, ECO     n/a     n/a   n/a   n/a      n/a     n/a      power-breakdown-1.1.rst
release-1.1   cva_tile ECO            +38.0   0     +6.0  0        0       5,439    release-1.1.rst
release-1.1   cva_top  ECO            +20.7   0     +6.3  0        0       5,616    release-1.1.rst
release-1.1   cva_tile sign-off       +38.0   0     +5.7  n/a      0       5,445    release-1.1.rst
release-1.1   cva_top  sign-off       +20.9   0     +6.3  n/a      0       5,616    release-1.1.rst
release-1.1   cva_top  flat timing    +16.5   0     +6.3  n/a      n/a     n/a      release-1.1.rst
eco-1         cva_tile cone, detail rt n/a     n/a   n/a   19,566   >20,000 n/a      eco-round.rst
eco-2         cva_tile ECO            +19.1   0     +7.1  0        0       5,604    eco-round.rst
eco-3         cva_tile ECO            +15.1   0     +7.2  0        0       5,603    eco-round.rst
eco-3         cva_top  ECO            +18.9   0     +6.3  0        0       5,652    eco-round.rst
eco-3         cva_top  flat timing    +14.7   0     +6.3  n/a      n/a     n/a      eco-round.rst
rc-2          cva_tile sign-off       +15.2   0     +6.8  n/a      0       5,610    release-1.2.rst
rc-3          cva_tile sign-off       +15.2   0     +6.8  n/a      0       5,610    release-1.2.rst
rc-top        cva_top  sign-off       +19.0   0     +6.3  n/a      0       5,653    release-1.2.rst
release-1.2   cva_tile ECO            +15.1   0     +7.2  0        0       5,603    release-1.2.rst
release-1.2   cva_top  ECO            +18.9   0     +6.3  0        0       5,652    release-1.2.rst
release-1.2   cva_tile sign-off       +15.2   0     +6.8  n/a      0       5,610    release-1.2.rst
release-1.2   cva_top  sign-off       +19.0   0     +6.3  n/a      0       5,653    release-1.2.rst
release-1.2   cva_top  flat timing    +14.7   0     +6.3  n/a      n/a     n/a      release-1.2.rst
rev-1         cva_top  metal stage    +18.9   0     +6.3  0        0       5,652    eco-revision.rst
rev-2         cva_top  metal stage    +18.9   0     +6.3  0        0       5,652    eco-revision.rst
rev-2         cva_top  flat timing    +14.7   0     +6.3  n/a      n/a     n/a      eco-revision.rst
rc13          cva_tile sign-off       +15.2   0     +6.8  n/a      0       5,610    release-1.3.rst
rc13          cva_top  sign-off       +19.0   0     +6.3  n/a      0       5,653    release-1.3.rst
release-1.3   cva_tile sign-off       +15.2   0     +6.8  n/a      0       5,610    release-1.3.rst
release-1.3   cva_top  sign-off       +19.0   0     +6.3  n/a      0       5,653    release-1.3.rst
release-1.3   cva_top  flat timing    +14.7   0     +6.3  n/a      n/a     n/a      release-1.3.rst
grade-timing  cva_tile timing 625 ps  -49.5   -2925 +6.8  n/a      n/a     n/a      grade-timing.rst
grade-timing  cva_top  timing 625 ps  -45.6   -481  +6.3  n/a      n/a     n/a      grade-timing.rst
grade-timing  cva_top  flat, 625 ps   -49.6   -12k  +6.3  n/a      n/a     n/a      grade-timing.rst
grade-1       cva_tile synthesis      +4 est. 0     n/a   n/a      n/a     4,396    grade-1.6.rst
grade-1       cva_top  synthesis      -7 est. n/a   n/a   n/a      n/a     4,231    grade-1.6.rst
grade-1       cva_tile detailed place +30.4   0     n/a   2131 est n/a     5,519    grade-1.6.rst
grade-1       cva_tile clock tree     +25.9   0     +8.4  n/a      n/a     5,713    grade-1.6.rst
grade-1       cva_tile ECO            +32.8   0     +7.0  0        0       5,735    grade-1.6.rst
grade-1       cva_top  detailed place +20.2   0     n/a   4 est.   n/a     5,358    grade-1.6.rst
grade-1       cva_top  clock tree     -23.6   -254  +6.3  n/a      n/a     5,604    grade-1.6.rst
grade-1       cva_top  ECO            +17.9   0     +6.3  0        0       5,662    grade-1.6.rst
grade-1       cva_tile slack only     +32.8   0     +6.3  n/a      n/a     5,735    grade-1.6.rst
grade-1       cva_top  slack only     +18.0   0     +6.3  n/a      n/a     5,662    grade-1.6.rst
grade-1       cva_top  flat timing    +10.4   0     +6.3  n/a      n/a     n/a      grade-1.6.rst
grade-2       cva_tile synthesis      +2 est. 0     n/a   n/a      n/a     4,493    grade-1.6.rst
grade-2       cva_top  synthesis      -7 est. n/a   n/a   n/a      n/a     6,146    grade-1.6.rst
grade-2       cva_tile detailed place +29.2   0     n/a   1051 est n/a     5,641    grade-1.6.rst
grade-2       cva_tile clock tree     +25.4   0     +8.3  n/a      n/a     5,842    grade-1.6.rst
grade-2       cva_tile ECO            +56.2   0     +6.3  0        0       5,916    grade-1.6.rst
grade-2       cva_top  detailed place +41.6   0     n/a   10 est.  n/a     5,951    grade-1.6.rst
grade-2       cva_top  clock tree     -0.5    -0.5  +6.2  n/a      n/a     6,208    grade-1.6.rst
grade-2       cva_top  ECO            +31.7   0     +6.8  0        0       6,246    grade-1.6.rst
full-frame-3  cva_top  RTL bench      n/a     n/a   n/a   n/a      n/a     n/a      full-frame.rst
rc20          cva_tile sign-off       +56.2   0     +6.4  n/a      0       5,923    rc20.rst
rc20          cva_top  sign-off       +31.7   0     +6.1  n/a      0       6,247    rc20.rst
rc20          cva_top  flat timing    +31.7   0     +6.7  n/a      n/a     n/a      rc20.rst
release-2.0   cva_tile sign-off       +56.2   0     +6.4  n/a      0       5,923    release-2.0.rst
release-2.0   cva_top  sign-off       +31.7   0     +6.1  n/a      0       6,247    release-2.0.rst
release-2.0   cva_top  flat timing    +31.7   0     +6.7  n/a      n/a     n/a      release-2.0.rst
scan-en-1     cva_top  ECO            +32.5   0     +6.2  0        0       6,374    scan-en.rst
scan-en-1     cva_top  flat timing    +18.9   0     +6.7  n/a      n/a     n/a      scan-en.rst
scan-en-2     cva_top  ECO            +24.5   0     +6.2  0        0       6,269    scan-en.rst
scan-en-2     cva_top  flat timing    +20.8   0     +6.2  n/a      n/a     n/a      scan-en.rst
rc21          cva_tile sign-off       +56.2   0     +6.4  n/a      0       5,923    scan-en.rst
rc21          cva_top  sign-off       +24.5   0     +6.1  n/a      0       6,270    scan-en.rst
============= ======== ============== ======= ===== ===== ======== ======= ======== ===================
