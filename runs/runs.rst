====
Runs
====

Each row names its record. Flow figures are the flow's own estimate
(slow corner for setup, slow and fast for hold); sign-off rows are the
``signoff`` command's. WNS of the ECO row is under the scan constraints.
The grade rows are timed at 8 ns, and from r18 on every row reads the
kit's 0.1.4 cell views.

=====  ===========  ==========  =========  =========  =========  ==========  ======  =====================
Run    Stage        WNS (ns)    TNS (ns)   Hold (ns)  Overflow   DRC         Cells   Std-cell area (mm2)
=====  ===========  ==========  =========  =========  =========  ==========  ======  =====================
r01    synthesis    -2.09       -860.3     --         --         --          89,096  1.416
r01    synthesis    -2.56       --         --         --         --          67,209  1.138
r02    placement    +1.109      0          --         --         --          --      1.412
r03    route        +1.64       0          +0.08      0          0           --      --
r05    sign-off     +1.424      --         -0.889     0          density     68,382  1.477
r06    ECO          +1.84       0          +0.09      0          0           --      --
r08    sign-off     met         --         met        0          0           68,382  1.477
r09    sign-off     +1.302      --         +0.093     0          0           68,382  1.484
r10    sign-off     +1.302      --         +0.107     0          0           68,382  1.485
r11    sign-off     +1.105      --         +0.123     0          --          68,382  1.497
r12    sign-off     +1.848      --         +0.124     0          0           68,382  1.507
r13    sign-off     +1.405      --         +0.122     0          0           68,382  1.500
r14    sign-off     +1.405      --         +0.122     0          0           68,382  1.500
r15    sign-off     +1.667      --         +0.119     0          0           68,382  1.529
r16    grade 8 ns   -0.273      -4.624     +0.119     --         --          68,382  1.529
r17    sign-off     +1.667      --         +0.119     0          0           68,382  1.529
r18    grade 8 ns   +0.192      0          +0.101     0          --          69,269  1.540
r19    sign-off     +2.100      --         +0.101     0          0           69,269  1.539
r19    grade 8 ns   +0.160      --         +0.101     0          0           69,269  1.539
r20    flow 8 ns    +0.11       0          +0.12      0          --          71,515  1.601
r21    flow 8 ns    +0.13       0          +0.12      0          --          71,509  1.604
r21    sign-off     +2.079      --         +0.089     0          0           71,509  1.604
r21    grade 8 ns   +0.139      --         +0.089     0          0           71,509  1.604
r23    sign-off     +2.079      --         +0.089     0          0           71,509  1.604
r23    grade 8 ns   +0.139      --         +0.089     0          0           71,509  1.604
=====  ===========  ==========  =========  =========  =========  ==========  ======  =====================
