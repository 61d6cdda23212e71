.. ------------------------------------------------------------------
.. index.rst : table of implementation runs
.. ------------------------------------------------------------------

======
Runs
======

Every run that decided something is listed below, with the stage it
reached. Slack is at the slow corner for setup and the fast corner for hold,
in ps. A dash means the stage did not produce the figure.

=====  ============  ======  =============  =======  =========  ========  =====  ===========  ===============================
Run    Commit        LANES   Stage reached  WNS      TNS        Hold WNS  Ovfl.  DRC          Area (um2, cells + macros)
=====  ============  ======  =============  =======  =========  ========  =====  ===========  ===============================
r01    69728c9       16, 8   synthesis      -        -          -         -      -            21,475 / 19,922
p01    69728c9       16      placement      +1.87    0          -10.70    -      -            22,697 (design area)
p02    bc9d04f       8       placement      -4.10    -11.0      -10.65    -      -            21,223 (design area)
c01    37e4e3e       8       clock tree     -40.37   -714.37    +0.24     -      -            not recorded
g01    37e4e3e       8       global route   -1,584   -419,506   -36.38    0      -            stopped after repair
p03    7b26c5a       8       placement      +0.81    0          -11.68    -      -            21,171 (design area)
c02    7b26c5a       8       clock tree     +0.91    0          +7.58     -      -            -
g02    7b26c5a       8       global route   +3.25    0          +7.70     0      -            -
d01    7b26c5a       8       detail route   -26.86   -433.28    +2.94     0      0            22,210 (design area)
p04    9ed702f       8       placement      -0.60    -0.60      -13.42    -      -            21,850 (design area)
c03    81165d6       8       clock tree     -19.57   -256.07    -5.69     -      -            -
g03    81165d6       8       global route   +4.18    0          +3.57     0      -            -
d02    81165d6       8       detail route   -9.19    -66.92     +1.91     0      0            -
s01    bfc17c2       8       sign-off       -16.01   -70.03     +1.01     0      0            9,931 / 22,852
p05    839e9ce       8       placement      -0.60    -0.60      -13.42    -      -            -
c04    21817ad       8       clock tree     -39.30   -650.08    -4.73     -      -            -
g04    21817ad       8       global route   -6.97    -22.72     +5.08     0      -            -
d03    21817ad       8       detail route   -10.89   -65.90     +0.45     0      0            -
e01    21817ad       8       routed ECO     -7.96    -32.41     -0.62     0      0            -
s02    21817ad       8       sign-off       -7.96    -32.41     -0.62     0      0            10,016 / 22,937
t01    126e09b       8       trim on s02    +3.37    0          +0.92     -      -            -
c05    126e09b       8       clock tree     +5.53    0          +3.26     -      -            -
g05    126e09b       8       global route   +4.74    0          +2.61     0      -            -
p06    f7adaa1       8       placement      -0.02    -0.02      -10.41    -      -            -
c06    f7adaa1       8       clock tree     +5.53    0          +3.26     -      -            -
g06    f7adaa1       8       global route   +4.74    0          +2.61     0      -            -
d04    f7adaa1       8       detail route   -20.88   -232.35    -10.59    0      0            -
e02    f7adaa1       8       routed ECO     -54.43   -713.44    +2.51     0      0            -
t02    f7adaa1       8       trim           +3.77    0          +1.27     0      0            -
s03    f7adaa1       8       sign-off       -3.27    -5.98      +1.27     0      fails (a)    9,602 / 22,523
p07    3bdbd8f       8       placement      -0.02    -0.02      -10.41    -      -            -
c07    3bdbd8f       8       clock tree     +5.53    0          +3.26     -      -            -
g07    3bdbd8f       8       global route   +5.06    0          -1.34     0      -            -
d05    3bdbd8f       8       detail route   -8.16    -28.04     -12.50    0      0            -
e03    3bdbd8f       8       routed ECO     -0.12    -0.12      -4.64     0      0            -
t03    3bdbd8f       8       trim           +11.26   0          +0.35     0      0            -
s04    3bdbd8f       8       sign-off       -1.87    -1.87      +0.35     0      0            9,602 / 22,523
p08    b9ea712       8       placement      -0.02    -0.02      -10.41    -      -            -
c08    b9ea712       8       clock tree     +5.53    0          +3.26     -      -            -
g08    b9ea712       8       global route   +5.06    0          -1.34     0      -            -
d06    b9ea712       8       detail route   -8.2     -          -12.5     0      0            -
e04    baad269       8       routed ECO     -3.57    -6.62      -15.24    0      0            -
t04    baad269       8       trim           +10.52   0          -4.72     0      0            -
s05    baad269       8       sign-off       +10.52   0          -4.72     0      0            9,684 / 22,605
x01    ef24e3e       8       hold patch     +10.52   0          +1.64     0      0            -
s06    c008fdf       8       sign-off       +10.52   0          +1.64     0      0            9,687 / 22,608
s07    bcc85fe       8       routed ECO     -        -          -         0      -            stopped, out of memory (b)
f01    1c6f22d       8       ECO trial (c)  -8.71    -29.13     -2.16     -      0            -
s08    e2627ce       8       sign-off       +10.52   0          +1.64     0      0            9,687 / 22,608
f02    e2627ce       8       1.1 ECO        +10.52   0          +1.71     -      0            -
s09    e2627ce       8       1.1 sign-off   +10.52   0          +1.71     -      0            fails frozen (d)
s10    14a4d9c       8       1.1 sign-off   +10.52   0          +1.71     -      0            9,690 / 22,608
f03    c239ead (e)   8       ECO trial      +10.52   0          +1.64     -      0            -
s11    c239ead (e)   8       1.1 sign-off   +10.52   0          +1.64     -      fails (e)    9,690 / 22,608
s12    c239ead       8       sign-off       +10.52   0          +1.64     0      0            9,687 / 22,608
f04    c239ead       8       1.1 ECO        +10.52   0          +1.71     -      0            -
s13    c239ead       8       1.1 sign-off   +10.52   0          +1.71     -      0            9,690 / 22,608
w01    51f7a94       8       RTL workload   -        -          -         -      -            macro clock edges (f)
p09    51f7a94       8       placement      +1.81    0          -10.60    -      -            21,852 (design area)
c09    51f7a94 (g)   8       clock tree     -25.10   -119.72    +3.01     -      -            -
c10    51f7a94 (g)   8       clock tree     -14.17   -74.08     +2.39     -      -            -
c11    51f7a94 (g)   8       clock tree     -24.37   -321.23    +2.39     -      -            -
c12    51f7a94 (g)   8       clock tree     +3.35    0          -98.21    -      -            -
c13    51f7a94 (g)   8       clock tree     -11.04   -39.97     +4.53     -      -            -
c14    51f7a94 (g)   8       clock tree     -14.23   -52.72     +3.56     -      -            -
c15    51f7a94 (g)   8       clock tree     -16.06   -60.06     +3.46     -      -            -
c16    51f7a94 (g)   8       clock tree     -16.06   -60.06     +3.46     -      -            -
c17    215fbdf       8       clock tree     +1.22    0          +4.11     -      -            -
g09    215fbdf       8       global route   +5.82    0          +6.00     0      -            -
d07    215fbdf       8       detail route   -        -          -         0      -            stopped (h)
p10    1a112e8       8       placement      -15.13   -59.08     -10.27    -      -            21,880 (design area)
c18    1a112e8       8       clock tree     +6.04    0          +4.28     -      -            -
g10    1a112e8       8       global route   +5.19    0          +4.22     0      -            -
d08    1a112e8       8       detail route   -8.78    -35.80     -2.07     0      0            -
t06    1a112e8       8       trim           +10.73   0          +0.24     0      0            -
x03    1a112e8       8       hold patch     +10.73   0          +0.24     0      0            passed through
s15    f1140ca (i)   8       sign-off       +10.73   0          +0.24     0      0            9,652 / 22,573
t07    e4a4d84 (j)   8       trim on s15    +10.73   0          +4.38     0      0            -
g11    eac4dbf       8       global route   +5.03    0          +4.45     0      -            -
d09    eac4dbf       8       detail route   -7.01    -19.80     -2.58     0      0            -
t08    eac4dbf       8       trim           +14.02   0          +0.03     0      0            -
s16    eac4dbf (k)   8       sign-off       +14.02   0          +0.03     0      0            9,653 / 22,574
g12    e4a4d84       8       global route   +5.19    0          +4.22     0      -            -
d10    e4a4d84       8       detail route   -8.78    -35.80     -2.07     0      0            -
t09    e4a4d84       8       trim           +10.73   0          +4.38     0      0            -
s17    e4a4d84 (k)   8       sign-off       +10.73   0          +4.38     0      0            9,652 / 22,573
c19    9f4aa27 (l)   8       clock tree     +6.04    0          +4.28     -      -            -
c20    2cc76f6 (l)   8       clock tree     +3.75    0          +5.57     -      -            -
g13    2cc76f6       8       global route   +5.41    0          +5.13     0      -            -
d11    2cc76f6       8       detail route   -9.20    -27.69     -3.97     0      0            -
t10    2cc76f6       8       trim           +10.18   0          +3.82     0      0            -
s18    2cc76f6 (m)   8       sign-off       +10.18   0          +3.82     0      0            9,648 / 22,569
g14    e4758d0       8       global route   +5.19    0          +6.01     0      -            -
d12    e4758d0       8       detail route   -20.56   -241.96    -6.18     0      0            -
t11    e4758d0       8       trim           +12.33   0          -2.62     0      0            -
s19    e4758d0 (n)   8       patch          -        -          -         -      -            -
g15    6aebe8d       8       global route   +5.19    0          +6.01     0      -            -
d13    6aebe8d       8       detail route   -20.56   -241.96    -6.18     0      0            -
t12    6aebe8d       8       trim           +12.33   0          -2.62     0      0            -
s20    6aebe8d (o)   8       sign-off       +12.33   0          +5.00     0      0 (p)        9,633 / 22,554
t13    6aebe8d (q)   4       patch          -        -          -         -      -            -
g16    a53eb62       8       global route   +5.12    0          +4.97     0      -            -
d14    a53eb62       8       detail route   -9.15    -19.54     -0.50     0      0            -
t14    a53eb62       8       trim           +10.04   0          +5.02     0      0            -
s21    a53eb62 (r)   8       sign-off       +10.04   0          +5.02     0      0            9,610 / 22,531
t15    4a6f0fc       8       trim           +10.04   0          +5.02     0      0            -
s22    4a6f0fc (s)   8       sign-off       +10.04   0          +5.02     0      0            9,610 / 22,531
g17    510a934       8       global route   +5.12    0          +5.88     0      -            -
d15    510a934       8       detail route   -10.95   -46.05     -1.10     0      0            -
t16    510a934       8       trim           +10.30   0          +3.74     0      0            -
s23    510a934 (t)   8       sign-off       +10.30   0          +3.74     0      0            9,609 / 22,530
t17    01c0c61 (u)   8       sign-off       +10.30   0          +3.74     0      0            9,609 / 22,530
g18    01c0c61       8       global route   +5.12    0          +4.97     0      -            -
d16    01c0c61       8       detail route   -9.15    -19.54     -0.50     0      0            -
t18    01c0c61       8       trim           +10.04   0          +5.02     0      0            -
s24    01c0c61 (v)   8       sign-off       +10.04   0          +5.02     0      0            9,610 / 22,531
=====  ============  ======  =============  =======  =========  ========  =====  ===========  ===============================

Each run has a record in this folder, named after the run.

(a) The GDS of s03 lost the router's patches, which the trim stage dropped
by extracting before it saved (run s03). The router itself ended with no
marker.

(b) The kernel stopped the routed ECO stage of s07 for lack of memory while
trial f01 routed beside it (runs/s07_f02_release_1_1.rst).

(c) On the detailed route of s07, filled, which is not signed off; its
slack is that of its starting database.

(d) The frozen table of e2627ce did not name ten hold buffers that the ECO
removes; s10 repeated the sign-off with them named, on the same build.

(e) Trial f03 ran a changed eco/layout.tcl, which holds every other wire
during the ECO route, on the build of s08; it was not committed. Its
sign-off s11 failed routing and drc on corner spacing between rerouted and
held nets (runs/f03_s13_release_1_1_make.rst).

(f) Edges at the 40 gated macro clock pins in the workload window of the
RTL bench, from ``make gate-activity``; they give the expected power of
release 1.2 (specification, section 7.5).

(g) Tree stages on the placement of p09 with changed copies of the tree
script, each in a build folder of its own; the script of c17 is the one
committed in 215fbdf (runs/c09_c17_release_1_2_tree.rst).

(h) Stopped in its second pass so that the detailed route of s15 could
have the machine's memory (runs/c09_c17_release_1_2_tree.rst).

(i) Built at 1a112e8; sign-off and own checks ran at f1140ca with the
wrapper files of 1a112e8, and the scan shift and four-state RTL checks
again at 24370a7 on the same build (runs/s15_release_1_2.rst).

(j) Trial of the changed swap stage on the routed database of s15, before
the change was committed in e4a4d84 (runs/s16_s17_release_1_2_make.rst).

(k) One uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a
clean clone with an empty build folder. s16 differs from s15 after the tree
stage by one flop's orientation (runs/s16_s17_release_1_2_make.rst).

(l) Two tree stages side by side on the placed database of s17, with the
design written out before and after mirroring; they differ in the
orientation of two cells (runs/s16_s17_release_1_2_make.rst).

(m) One uninterrupted make from a clean clone with the tree stage's
mirroring taken out. Sign-off failed electrical on one pin's slew (321.7 ps
against 320 ps); the call was put back in 569cb7a
(runs/s16_s17_release_1_2_make.rst).

(n) One make from a clean clone at the first commit of release 1.3. The
kernel's out-of-memory killer stopped its patch stage, which ran beside the
detailed route of s20 (runs/s19_s20_release_1_3.rst).

(o) One uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a
clean clone with an empty build folder. Its netlist, placed and tree
databases are byte-identical to those of s19, and its stages printed the
same figures up to the patch stage (runs/s19_s20_release_1_3.rst).

(p) Sign-off's routing check, LVS trace and DRC deck found no violation.
The router's own report after the patch stage lists 14 markers, which
these checks did not confirm (runs/s19_s20_release_1_3.rst).

(q) The patch stage on the swap stage's database of s20 with the buffer
beside the chain head's scan input, in a folder of its own; stopped in its
second route attempt after the same DRT-1231 as s20
(runs/s19_s20_release_1_3.rst).

(r) One uninterrupted ``make signoff THREADS=8`` from a clean clone with an
empty build folder, started without ``SIGNOFF_ARGS=--record``, so its
sign-off failed ``record`` against the figures of s20. A second sign-off
run with ``--record`` on the same build passed. The target report failed
the gate enable rule at 98.4 ps (runs/s21_s22_release_1_4.rst).

(s) ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the clone of s21,
pulled to 4a6f0fc; it redid the swap stage and every later one
(runs/s21_s22_release_1_4.rst).

(t) One uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a
clean clone with an empty build folder. Sign-off failed ``electrical`` on 4
pins of one net over the 320 ps slew limit (329.9 ps); every own check
passed (runs/s23_release_1_4_make.rst).

(u) ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a copy of the s23
build pulled to 01c0c61, which adds the slew round to the swap stage; it
redid the swap stage and every later one (runs/s23_release_1_4_make.rst).

(v) One uninterrupted ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a
clean clone with an empty build folder. Its tree stage's database is
byte-identical to that of s21 (runs/s23_release_1_4_make.rst).
