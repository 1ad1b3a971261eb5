Runs
====

One row for each run that decided something. Timing is at the slow corner
with scan flip-flops, clock gates, 5% derates and 30 ps of setup
uncertainty; before the clock tree the clocks are ideal. Area is standard
cells without the macros (14,348 um2).

===  ================================  =======  =================  ========  ==========  =========  ========  =====  ===========
No.  Run                               Commit   Stage reached      WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)
===  ================================  =======  =================  ========  ==========  =========  ========  =====  ===========
1    partition, core synthesis         f2bbb88  synthesis          -418      n/a         n/a        n/a       n/a    9,232
2    partition, core fixes             4cf70e0  synthesis          -99       n/a         n/a        n/a       n/a    10,035
3    partition, first placement        (a)      placement          -194.3    -68,196     +22.7      n/a       n/a    10,473 (b)
4    partition, placement repair       (a)      placement repair   +47.6     0           n/a        n/a       n/a    n/a
5    top, first placement              (a)      placement          -108.3    -130.7      -2.6       n/a       n/a    812 (b)
6    top, reset copy beside ACE pins   3b354e7  placement          +68.0     0           -2.9       n/a       n/a    1,098
7    partition, die 248.886 x 191.43   f5b3c8d  placement          -185.5    -41,020     +22.2      n/a       n/a    12,921
8    partition, placement repair       f5b3c8d  placement repair   +55.5     0           +26.5      n/a       n/a    n/a
9    top, die 248.886 x 191.43         f5b3c8d  placement          +21.5     0           -2.6       n/a       n/a    1,093
10   partition, 24 transient entries   (c)      testbench          n/a       n/a         n/a        n/a       n/a    n/a
11   partition, first route            (d)      detailed route     n/a       n/a         n/a        n/a       3826   n/a
12   partition, clock tree             168e925  clock tree         -28.7     -77.1       +9.2       n/a       n/a    13,782
13   partition, global route           168e925  global route       -4.3      -4.3        +15.0      222       n/a    14,151
14   partition, routed                 168e925  GDS                +7.2      0           +11.9      n/a       0      14,151
15   partition, sign-off               168e925  sign-off           (e)       n/a         n/a        n/a       0      14,151
16   top, views fully blocked          (d)      global route       n/a       n/a         n/a        (f)       n/a    n/a
17   top, drawn-edge views             (d)      detailed route     n/a       n/a         n/a        0         96     n/a
18   partition, frozen RTL, routed     7f5aa87  GDS                +6.6      0           +11.0      1,113     0      14,909
19   top, frozen RTL, routed           7f5aa87  GDS                +34.5     0           +13.4      0         0      1,317
20   partition, sign-off               7f5aa87  sign-off           +16.8     0           +9.3       n/a       0      14,909
21   top, sign-off                     7f5aa87  sign-off           +39.5     0           +13.4      n/a       18     1,317
22   partition, pins, port buffers     (d)      GDS                -11.2     -29.6       +9.2       3,541     n/a    n/a
23   top, clamped ACE port buffers     (d)      GDS                -50.1     -182.8      +11.3      n/a       n/a    n/a
24   partition, routed                 b6bbd2c  GDS                +66.3     0           +11.7      562       0      15,018
25   partition, sign-off               b6bbd2c  sign-off           +55.9     0           +9.9       n/a       0      15,018
26   top, clock balance                f134fde  GDS                +86.3     0           +11.1      n/a       n/a    n/a
27   top, sign-off (g)                 f134fde  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
28   top, routed                       b2a3313  GDS                +63.9     0           +8.5       2         0      1,320
29   top, sign-off                     b2a3313  sign-off           +64.1     0           +8.4       n/a       0      1,320
30   top, exact partition view         9d4a6e3  GDS                +83.1     0           +11.9      0         0      1,305
31   top, sign-off                     9d4a6e3  sign-off           +93.3     0           +8.1       n/a       0      1,305
32   partition, sign-off (h)           4711dd9  sign-off           +55.9     0           +9.9       n/a       0      15,018
33   partition, bench checks (i)       4ce2166  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
34   top, bench checks (i)             4ce2166  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
35   partition, F1 change, routed      08c399f  GDS                +30.3     0           +9.3       5,016     0      15,829
36   top, F1 change, routed            08c399f  GDS                +49.6     0           +13.0      0         0      1,306
37   partition, F1 merged, routed      1c26f82  GDS                +30.3     0           +9.3       5,016     0      15,829
38   top, F1 merged, routed            1c26f82  GDS                +49.6     0           +13.0      0         0      1,306
39   partition, pins over SRAM edges   (d)      global route       -451.0    -202,144    n/a        18,357    n/a    n/a
40   partition, layout checks (j)      1c26f82  sign-off           +28.8     0           +8.3       n/a       n/a    15,829
41   partition, north VDDA strap       866e540  GDS                +6.6      0           +9.9       4,123     0      15,195
42   top, routed                       866e540  GDS                +29.4     0           +12.4      0         0      1,305
43   partition, sign-off               866e540  sign-off           +20.2     0           +9.4       n/a       0      15,195
44   top, sign-off but levels (k)      866e540  sign-off           +40.3     0           +11.7      n/a       0      1,305
45   top, sign-off                     2290725  sign-off           +40.3     0           +11.7      n/a       0      1,305
46   partition, clean checkout (l)     d1945a2  GDS                +6.6      0           +9.9       4,123     0      15,195
47   top, clean checkout (l)           d1945a2  GDS                +29.4     0           +12.4      0         0      1,305
48   partition, sign-off (l)           d1945a2  sign-off           +20.2     0           +9.4       n/a       0      15,195
49   top, sign-off (l)                 d1945a2  sign-off           +40.3     0           +11.7      n/a       0      1,305
50   partition, bench checks (m)       6a53fb6  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
51   top, bench checks (m)             6a53fb6  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
52   partition, F2 change, routed      87def4a  GDS                +45.7     0           +8.8       2,978     0      15,450 (n)
53   top, F2 change                    87def4a  clock tree         n/a       n/a         n/a        n/a       n/a    n/a
54   top, routed                       6a863ba  GDS                +76.5     0           +11.9      0         0      1,340 (n)
55   partition, clean checkout (l)     6a863ba  GDS                +45.7     0           +8.8       2,978     0      15,450 (n)
56   top, clean checkout (l)           6a863ba  GDS                +76.5     0           +11.9      0         0      1,340 (n)
57   partition, sign-off (o)           6a863ba  sign-off           n/a       n/a         n/a        n/a       0      n/a
58   partition, bench checks (m)       fbe2b2b  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
59   partition, bench checks (m)       4464b3b  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
60   top, sign-off (p)                 4a22c02  sign-off           +86.9     0           +11.5      n/a       0      1,321
61   top, bench checks (m)             4464b3b  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
62   partition, sign-off (q)           a98ff9a  sign-off           +42.4     0           +8.3       n/a       0      15,267
63   top, sign-off (q)                 a98ff9a  sign-off           +86.9     0           +11.5      n/a       0      1,321
64   partition, mended RTL             677d4b6  GDS                +37.9     0           +11.6      538       0      n/a
65   top, mended RTL                   677d4b6  GDS                -206.0    -206.0      +13.0      2         0      n/a
66   top, idle flag registered         05fda9f  GDS                +54.8     0           +8.7       2         0      n/a
67   partition, sign-off (r)           25867c2  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
68   partition, sign-off (s)           0755530  sign-off           -3.5      -8.7        n/a        n/a       0      n/a
69   partition, miss 16 mended (t)     3335818  GDS                +37.7     0           +10.9      2,607     0      n/a
70   partition, die from mended RTL    dd09a06  GDS                +11.0     0           +13.1      1,405     0      16,501 (n)
71   top, die from mended RTL          dd09a06  GDS                +27.5     0           +11.6      0         0      1,340 (n)
72   partition, sign-off (u)           dd09a06  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
73   top, sign-off (u)                 dd09a06  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
74   partition, AC slice, routed       1b73a9b  GDS                +18.3     0           +12.4      243       0      15,973 (n)
75   top, AC slice, routed             1b73a9b  GDS                +44.4     0           +12.3      0         0      1,321 (n)
76   partition, sign-off (v)           1b73a9b  sign-off           +15.8     0           +12.0      n/a       0      15,787
77   top, sign-off (v)                 1b73a9b  sign-off           +74.2     0           +10.7      n/a       0      1,302
78   top, sign-off (w)                 ea5c47f  sign-off           +74.2     0           +10.7      n/a       0      1,302
79   partition, proof in CI (x)        d02dd35  equivalence        n/a       n/a         n/a        n/a       n/a    n/a
80   landing checks (y)                3cc47c8  equivalence        n/a       n/a         n/a        n/a       n/a    n/a
81   partition, phase order (z)        (z)      GDS                -6.8      -12.4       +5.2       2,224     0      n/a
82   partition, holds, routed          6225148  GDS                +46.6     0           +11.3      434       0      15,628 (n)
83   top, holds, routed                6225148  GDS                +84.5     0           +10.3      0         0      1,326 (n)
84   partition, sign-off (aa)          6225148  sign-off           n/a       n/a         n/a        n/a       n/a    n/a
85   top, sign-off (ab)                6225148  sign-off           +87.9     0           +9.4       n/a       0      1,326
86   landing checks (ac)               bc5f964  sign-off, sources  n/a       n/a         n/a        n/a       n/a    n/a
87   partition, sign-off (ad)          bc5f964  sign-off           +49.4     0           +10.3      n/a       0      15,628
88   top, sign-off (ae)                d1a9aea  sign-off           +87.9     0           +9.4       n/a       0      1,326
89   landing checks (af)               9e81f6f  equivalence        n/a       n/a         n/a        n/a       n/a    n/a
90   landing checks (ag)               05fd837  equivalence        n/a       n/a         n/a        n/a       n/a    n/a
===  ================================  =======  =================  ========  ==========  =========  ========  =====  ===========

(a) RTL between commits 4cf70e0 and 60e7d03. (b) Synthesized area. (c)
Commit 3b354e7 with ``TB_ENTRIES`` set to 24 in a scratch copy: the power
run failed on the ACE port's assertion ``a_rack_expected`` and random
seed 3 on an eviction from a set with a free way, so the size stays 32.

Hold at the placement stage has ideal clocks and is repaired after the
clock tree. From the clock tree on, the flow's own figures (rows 12 to 19)
have the parasitics of their stage and ``scan_en`` free; sign-off rows
give the worst setup slack at SS and hold slack at FF over every mode,
with extracted parasitics. DRC is the router's count, and for sign-off
the deck's markers. (d) A scratch build before the flow changes that the record describes were committed. (e)
Setup and hold met in both modes at every corner; static drop failed
(4.86% on VDDA, 5.32% on VSS). (f) No access to any of 1,738 pins. (g)
Stopped after the routing, LVS and IR checks, which found the faults that
the run record "Pins, port buffers and clock balance; second whole
sign-off" describes. (h) The partition's layout of commit b6bbd2c with
the bench of commit 4711dd9; SIGNOFF PASS. (i) Bench, coverage, mutants
and gate-level checks only. Rows 35 and 36 are a scratch build of branch
``fix-f1``, merged at commit 1c26f82. (j) Placement, macros, grid, LVS,
routing, timing, electrical, power and IR checks only; failed on static
drop (VDDA 0.61%). (k) Every check but the level check, which needs the
partition's whole run, and the record. (l) ``make signoff`` in a fresh
clone with an empty build folder. (m) Lock, design, bench, coverage and
mutants checks, on the tree of commit 6a53fb6 before it was committed, and
the gate-level bench check on the routed netlists of runs 46 and 47; for
rows 58, 59 and 61, the lock, design, bench, coverage (partition) and
mutants checks of that commit. (n) Instance area of the final report less
macros and fill, not the sign-off command's cell area. Row 53 stopped in
the top's clock balancing script. (o) The whole run, stopped in its
constraint audit once its mutants check had failed (13 of 20 in control
logic); every check before it passed. (p) A whole run on a copy of the
build of runs 55 and 56, rebuilt to the same figures in a second clone:
it failed its mutants check (25 of 30) and its level check, since no run
of the partition had judged that GDS. (q) ``make signoff`` in the clone
of runs 55 and 56, brought to commit a98ff9a (the bench of commit 4464b3b;
later commits changed only documents), whose layout stages were up to
date; SIGNOFF PASS at the partition, and SIGNOFF OPEN at the top with
its mutants bar alone open. (r) Stopped after its slack check failed in
the scan_shift mode (ctl_bist_start to sts_ready, -317.7 ps at SS). (s)
Stopped after its slack (ace_acready to the entry phases, 4 endpoints) and
electrical (one unbuffered input port) checks had failed and its bench
checks stood open on the latency run; figures of the sign-off command.
(t) Laid out on 6 threads; slack and electrical checks of the sign-off
command alone, both passed. Rows 64 to 66 are the flow's own timing
reports. (u) ``signoff run -j 5`` (partition) and ``-j 4`` (top) in a
clean checkout of commit dd09a06; the partition failed its constraint
check (26 scan inputs untimed behind a spare register that never loads),
and both were stopped. (v) ``signoff run -j 5 --record`` on each level in
a clean checkout of commit 1b73a9b, the top's started eight minutes after
the partition's. SIGNOFF PASS at the partition. The top ended SIGNOFF
FAIL on two checks: its level check ran while the partition's run was
still going, and its mutants check met its bars (26 of 30, 17 of 20 in
control logic) but found its pending row stale. (w) A second whole run of the top,
``signoff run -j 5 --record``, in the checkout of runs 74 to 77 brought
to commit ea5c47f (``signoff/pending`` emptied), after the partition's
PASS: SIGNOFF PASS. (x) The landing checks of commit d02dd35 in CI: the
partition's proof ended INCONCLUSIVE, every other step passed. (y)
``.ci/run`` in a fresh clone with an empty home folder: 17 of 17 steps
passed, the partition's proof EQUIVALENT and its fault case NOT
EQUIVALENT. (z) The tree of commit 6225148 with the snoop entry's
new phase encoded before the leaving phase, which changed that phase's
codes; the flow's final report, with max slew up to 18.2 ps over its limit. (aa) ``signoff run -j 5 --record``
in the working checkout, stopped before its verdict; every check that had
ended passed, slack among them. (ab) ``signoff run -j 5 --record``
beside run 84: SIGNOFF FAIL, its bench, gate-level, mutants, power and IR
checks stopped on simulator builds past the time-out, and its level check
ran before run 84 had ended. (ac) ``.ci/run`` in a fresh clone with an
empty home folder, 4 layout threads and 3 sign-off cores: 16 of 17 steps
passed, and the sign-off of the sources failed its mutants bar over all
modules (25 of 30). (ad) ``signoff run -j 5 --record`` in the working
checkout, on the layout of runs 82 and 83: SIGNOFF PASS. (ae) ``signoff run -j
5 --record`` after run 87's verdict: SIGNOFF OPEN, with the mutants bar
over all modules open in ``signoff/pending``. (af) ``.ci/run`` in a fresh clone with
an empty home folder: 17 of 17 steps passed, the sign-off of the sources
OPEN on its pending mutants row. (ag) ``.ci/run`` in a fresh clone with an empty home
folder, after the regs run gained its read of PARITY_WHERE behind
error-free lookups: 17 of 17 steps passed in 21 minutes, the sign-off of
the sources OPEN on its pending mutants row (25 of 30, as in run 86).

Records: Core trial synthesis (runs 1 and 2), First placement of both
levels (runs 3 to 5), Clock trees, routing and GDS of both levels (runs 11
to 19), First whole sign-off of both levels (runs 20 and 21), Pins, port
buffers and clock balance; second whole sign-off (runs 22 to 29), Exact
partition view; third sign-off of the top (runs 30 and 31), Partition
mutants, the F1 deadlock and the partition's sign-off (runs 32 to 36),
Partition grid and sign-off of the F1 change (runs 37 to 45), Sign-off
from a clean checkout (runs 46 to 49), A victim in a low entry, and two
bench corrections withdrawn (runs 50 and 51) and A snoop that waited for
the tag write buffer (runs 52 to 63), Faults of the RTL after the third
sign-off (runs 64 to 69), Die derived from the mended RTL; fourth
sign-off (runs 70 to 78), The partition's equivalence proof in the
landing checks (runs 79 and 80), Faults of the RTL after the fourth
sign-off (runs 81 to 85) and Bench build and the fifth sign-off (runs 86
to 89).
