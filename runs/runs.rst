Run table
=========

Each row is one run that reached a stage. Slack is the worst setup slack at
the slow corner, with 5% derates, of the paths that clk_core captures, the
bounded clk_ring to clk_core crossing included: in releases 1.1 to 3.0 that
crossing is the worst path, and each release's record gives clk_core's own
paths apart. Hold is clk_core hold at the stage's own corner.

====  ==========  ==========  =====  =========  =========  ======  ========  ==========  =====================
Run   Date        Stage       LANES  WNS (ns)   TNS (ns)   Hold    Overflow  DRC         Cells (area um2)
====  ==========  ==========  =====  =========  =========  ======  ========  ==========  =====================
r01   2026-12-25  placement   4      +0.997     0          -0.465  -         -           43,886 (746,626)
r02   2026-12-25  GDS         3      +0.383     0          +0.075  0         396 (Pad)   41,289 (915,668)
r03   2026-12-25  GDS         3      +0.280     0          +0.084  0         0           41,117 (923,196)
r04   2026-12-25  GDS         3      +0.632     0          +0.076  0         0           41,117 (924,845)
r05   2026-12-25  bench       3      -          -          -       -         -           -
r06   2026-12-25  GDS         3      +0.632     0          +0.076  0         0           41,117 (924,845)
r07   2026-12-25  bench       3      -          -          -       -         -           -
r08   2026-12-25  bench       3      -          -          -       -         -           -
r09   2026-12-25  GDS         3      +0.447     0          +0.079  0         -           41,019 (938,304)
r10   2026-12-25  GDS         3      +0.447     0          +0.079  0         0           41,019 (938,304)
r11   2026-12-25  DRC         3      -          -          -       -         0           -
r12   2026-12-25  ECO GDS     3      +0.447     0          +0.079  -         0           40,985 (938,304)
r13   2026-12-25  record      3      +0.447     0          +0.079  -         -           40,985 (938,304)
r14   2026-12-25  ECO GDS     3      +0.447     0          +0.079  -         0           40,985 (938,304)
r15   2026-12-25  DRC         3      -          -          -       -         0           -
r16   2026-12-25  power       3      -          -          -       -         -           40,985 (938,304)
r17   2026-12-25  bench       3      -          -          -       -         -           -
r18   2026-12-25  bench       3      -          -          -       -         -           -
r19   2026-12-25  GDS         3      +0.572     0          +0.039  0         0           34,178 (870,023)
r20   2026-12-25  bench       3      -          -          -       -         -           -
r21   2026-12-25  GDS         3      +0.593     0          +0.069  0         0           34,310 (870,685)
r22   2026-12-25  GDS         3      +0.593     0          +0.069  0         0           34,310 (870,685)
r23   2026-12-25  DRC         3      -          -          -       -         0           -
r24   2026-12-26  ECO GDS     3      +0.593     0          +0.069  -         0           34,310 (870,685)
r25   2026-12-26  timed sim   3      -          -          -       -         -           -
r26   2026-12-26  ECO GDS     3      +0.593     0          +0.069  -         0           34,310 (870,685)
r27   2026-12-26  DRC         3      -          -          -       -         0           -
r28   2026-12-26  GDS         3      +0.517     0          +0.055  0         0           34,217 (876,609)
r29   2026-12-26  DRC         3      -          -          -       -         0           -
r30   2026-12-26  GDS         3      +0.517     0          +0.055  0         0           34,217 (876,609)
r31   2026-12-26  GDS         3      +0.517     0          +0.055  0         0           34,217 (876,609)
r32   2026-12-26  GDS         3      -          -          -       -         0           -
r33   2026-12-26  record      3      +0.476     0          +0.069  -         -           34,964 (878,953)
r34   2026-12-26  views       3      -          -          -       -         -           -
r35   2026-12-26  GDS         3      +0.476     0          +0.069  0         0           34,964 (878,953)
r36   2026-12-26  DRC         3      -          -          -       -         0           -
r37   2026-12-26  timed sim   3      -          -          -       -         -           -
r38   2026-12-27  GDS         3      +0.196     0          +0.059  0         -           33,990
r39   2026-12-27  views       3      -          -          -       -         -           -
r40   2026-12-27  GDS         3      +0.294     0          +0.059  0         -           33,990 (869,426)
r41   2026-12-27  GDS         3      +0.316     0          +0.059  0         -           33,990
r42   2026-12-27  record      3      +0.316     0          +0.059  -         -           33,990 (869,626)
r43   2026-12-27  views       3      -          -          -       -         -           -
r44   2026-12-27  DRC         3      -          -          -       -         0           -
r45   2026-12-27  GDS         3      +0.316     0          +0.059  0         0           33,990 (869,626)
r46   2026-12-27  GDS         3      +0.231     0          +0.067  0         -           34,356
r47   2026-12-27  GDS         3      +0.222     0          +0.068  0         -           34,356 (879,982)
r48   2026-12-27  record      3      +0.222     0          +0.068  -         -           34,356 (879,982)
r49   2026-12-27  views       3      -          -          -       -         -           -
r50   2026-12-27  DRC         3      -          -          -       -         0           -
r51   2026-12-27  GDS         3      +0.222     0          +0.068  0         0           34,356 (879,982)
r52   2026-12-27  timed sim   3      -          -          -       -         -           -
r53   2026-12-27  timed sim   3      -          -          -       -         -           -
====  ==========  ==========  =====  =========  =========  ======  ========  ==========  =====================
