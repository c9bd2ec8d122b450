Runs
====

One row for each run that decided something. Slacks are the worst at the
slow corner for setup and at the fast corner for hold, from the flow's own
report at that stage (ideal clock up to detailed placement, propagated
after). Area is standard cells plus macros. A record of each decision run
stands beside this table.

=== ======== =========== ====================== ====== === ======= ========== === ======== ====================================
Run Commit   Level       Stage reached          WNS ps TNS Hold ps Overflow   DRC Area um2 Record
=== ======== =========== ====================== ====== === ======= ========== === ======== ====================================
E1  3d0321b  npc_engine  synthesis              met    0   n/a     n/a        n/a 4,260    ``001_engine_first_synthesis.rst``
E2  b90da01  npc_engine  synthesis              met    0   n/a     n/a        n/a n/a      ``001_engine_first_synthesis.rst``
E3  c308e20  npc_engine  detail placement       +57.2  0   +5.2    n/a        n/a n/a      ``002_engine_placement.rst``
E4  0b22188  npc_engine  final (GDS)            +36.8  0   +10.2   0          0   5,313    ``003_engine_route_and_signoff.rst``
E5  5e637dc  npc_engine  sign-off (FAIL)        +41.0  0   +9.9    0          0   5,280    ``003_engine_route_and_signoff.rst``
C1  f97c747  npc_cluster placement              -711   n/a n/a     16% of die n/a n/a      ``004_cluster_placement.rst``
C2  f97c747  npc_cluster detail placement       +18.2  0   +7.3    0          n/a n/a      ``004_cluster_placement.rst``
T1  d6e22ab  npc_engine  ECO margin trial       +26.4  0   +8.7    0          n/a n/a      ``eco_margin_trial.rst``
E6  b896db7  npc_engine  sign-off (PASS)        +41.0  0   +9.9    0          0   5,280    ``003_engine_route_and_signoff.rst``
C3  7fc886b  npc_cluster sign-off, no decks     +51.4  0   +9.9    0          n/a 105,710  ``006_cluster_signoff.rst``
C5  ff7c3eb  npc_cluster sign-off (FAIL)        +51.4  0   +9.9    0          0   105,710  ``006_cluster_signoff.rst``
X1  ff7c3eb  npc_engine  ECO sign-off (PASS)    +36.7  0   +7.5    0          0   5,280    ``005_eco.rst``
X2  ff7c3eb  npc_cluster ECO, no decks          +66.0  0   +8.1    0          n/a n/a      ``005_eco.rst``
E7  c8734fc  npc_engine  sign-off (FAIL)        +58.3  0   +6.5    0          0   5,262    ``007_review_fixes.rst``
E8  131c399  npc_engine  sign-off (PASS)        +58.3  0   +6.5    0          0   5,262    ``007_review_fixes.rst``
C6  fe82879  npc_cluster sign-off, no decks     +43.8  0   +9.9    0          n/a n/a      ``007_review_fixes.rst``
C7  131c399  npc_cluster sign-off (PASS)        +43.8  0   +9.9    0          0   106,739  ``007_review_fixes.rst``
C8  131c399  both        project checks         +17.5  0   +0.7    n/a        n/a n/a      ``007_review_fixes.rst``
X3  341f732  npc_engine  ECO sign-off (PASS)    +50.2  0   +6.1    0          0   n/a      ``007_review_fixes.rst``
X4  131c399  npc_cluster ECO, flat check        +26.5  0   -2.1    n/a        n/a n/a      ``007_review_fixes.rst``
X5  131c399  npc_cluster ECO (stopped)          -79.7  n/a n/a     n/a        n/a n/a      ``007_review_fixes.rst``
X6  341f732  npc_cluster ECO sign-off (PASS)    +49.0  0   +8.1    0          0   n/a      ``007_review_fixes.rst``
T2  0082ac1  npc_engine  global route (b)       +33.4  0   +9.2    0          n/a 5,284    ``008_engine_outline.rst``
T3  0082ac1  npc_engine  global route (c)       +32.5  0   +11.0   0          n/a 5,270    ``008_engine_outline.rst``
C9  de3e635  npc_cluster final (GDS)            +23.5  0   +10.3   0          0   n/a      ``009_closure.rst``
R0  409c33c  npc_cluster sign-off (FAIL)        n/a    n/a n/a     0          n/a n/a      ``009_closure.rst``
T4  9cc3332  npc_cluster detail route (FAIL)    +29.9  0   +10.2   0          n/a n/a      ``009_closure.rst``
T5  fc76105  npc_cluster detail route (FAIL)    +1.4   0   +10.3   2 edges    n/a n/a      ``009_closure.rst``
R1  66aeab9  npc_engine  sign-off (PASS)        +58.3  0   +6.5    0          0   5,262    ``009_closure.rst``
R2  66aeab9  npc_engine  ECO sign-off (PASS)    +50.2  0   +6.1    0          0   n/a      ``009_closure.rst``
R3  66aeab9  npc_cluster sign-off (PASS)        +40.6  0   +9.5    0          0   n/a      ``009_closure.rst``
R4  66aeab9  npc_cluster ECO sign-off (PASS)    +40.1  0   +9.4    0          0   n/a      ``009_closure.rst``
R5  66aeab9  both        project checks         +20.6  0   +8.5    n/a        n/a n/a      ``009_closure.rst``
R6  66aeab9  both        ECO checks, views      +30.7  0   +8.8    n/a        n/a n/a      ``009_closure.rst``
R7  66aeab9  npc_engine  release bars (PASS)    +58.3  0   +6.5    0          0   n/a      ``009_closure.rst``
R8  66aeab9  npc_engine  ECO release (PASS)     +50.2  0   +6.1    0          0   n/a      ``009_closure.rst``
R9  66aeab9  npc_cluster release bars (PASS)    +40.6  0   +9.5    0          0   n/a      ``010_release_1_1.rst``
R10 66aeab9  npc_cluster ECO release (PASS)     +40.1  0   +9.4    0          0   n/a      ``010_release_1_1.rst``
F1  66aeab9  both        flat hold, own regs    n/a    n/a +10.1   n/a        n/a n/a      ``010_release_1_1.rst``
E9  c1e5151* npc_engine  detail route (FAIL)    n/a    n/a n/a     0          32  n/a      ``010_release_1_1.rst``
E10 f049e8e  npc_engine  sign-off (FAIL)        +51.7  0   +8.7    0          0   5,274    ``010_release_1_1.rst``
U1  c1e5151* npc_cluster global route           +7.9   0   +10.8   1 edge     n/a n/a      ``010_release_1_1.rst``
U2  c1e5151* npc_cluster global route           +46.6  0   +7.5    0          n/a n/a      ``010_release_1_1.rst``
U3  cbf1207  npc_cluster global route           +24.6  0   +7.4    1 edge     n/a n/a      ``010_release_1_1.rst``
C10 cbf1207  npc_cluster final, sign-off (stop) +58.2  0   +7.4    0          0   n/a      ``010_release_1_1.rst``
X7  cbf1207  npc_engine  ECO sign-off (stop)    +38.8  0   +5.9    0          n/a n/a      ``010_release_1_1.rst``
K1  cbf1207  both        project checks         +42.4  0   +2.1    n/a        n/a n/a      ``010_release_1_1.rst``
K2  cbf1207  both        ECO checks             +38.8  0   +3.4    n/a        n/a n/a      ``010_release_1_1.rst``
S1  fff9ad4  npc_engine  sign-off (PASS)        +51.7  0   +8.7    0          0   5,274    ``010_release_1_1.rst``
S2  fff9ad4  npc_engine  ECO sign-off (PASS)    +49.5  0   +5.6    0          0   n/a      ``010_release_1_1.rst``
S3  fff9ad4  npc_cluster sign-off (FAIL)        +59.7  0   +7.7    0          4   n/a      ``010_release_1_1.rst``
S4  fff9ad4  npc_cluster ECO sign-off (stop)    n/a    n/a n/a     n/a        n/a n/a      ``010_release_1_1.rst``
S5  fff9ad4  both        project checks         +42.4  0   +2.1    n/a        n/a n/a      ``010_release_1_1.rst``
S6  fff9ad4  both        ECO checks (stop)      n/a    n/a n/a     n/a        n/a n/a      ``010_release_1_1.rst``
S7  fff9ad4  npc_engine  release bars (PASS)    +51.7  0   +8.7    0          0   n/a      ``010_release_1_1.rst``
S8  fff9ad4  npc_engine  ECO release (PASS)     +49.5  0   +5.6    0          0   n/a      ``010_release_1_1.rst``
S9  3c5f19c  npc_cluster sign-off (FAIL)        +32.5  0   +8.8    0          0   n/a      ``010_release_1_1.rst``
S10 3c5f19c  npc_cluster ECO sign-off (PASS)    +74.0  0   +9.0    0          0   n/a      ``010_release_1_1.rst``
S11 3c5f19c  both        project checks         +42.4  0   +9.3    n/a        n/a n/a      ``010_release_1_1.rst``
S12 3c5f19c  both        ECO checks             +38.1  0   +5.9    n/a        n/a n/a      ``010_release_1_1.rst``
S13 3c5f19c  both        views                  n/a    n/a n/a     n/a        n/a n/a      ``010_release_1_1.rst``
V1  78800e8  npc_cluster limit report on S9     n/a    n/a n/a     n/a        n/a n/a      ``011_release_1_1_closure.rst``
V2  c51784a  npc_cluster buffer classes on S9   n/a    n/a n/a     n/a        n/a n/a      ``011_release_1_1_closure.rst``
P1  30da4f3* npc_engine  final (GDS)            +54.8  0   +7.8    0          0   n/a      ``011_release_1_1_closure.rst``
P2  30da4f3* npc_engine  final (GDS)            +39.5  0   +6.0    0          0   n/a      ``011_release_1_1_closure.rst``
P3  b5c81b7  npc_engine  final (GDS)            +52.3  0   +9.8    0          0   n/a      ``011_release_1_1_closure.rst``
P4  2dacf64  npc_engine  final (GDS)            +45.7  0   +8.2    0          0   n/a      ``011_release_1_1_closure.rst``
P5  b5c81b7  npc_cluster global route           +46.1  0   +6.5    1 edge     n/a n/a      ``011_release_1_1_closure.rst``
P6  b5c81b7* npc_cluster global route           +54.9  0   +6.2    0          n/a n/a      ``011_release_1_1_closure.rst``
P7  b5c81b7* npc_cluster global route           +50.7  0   +6.5    1 edge     n/a n/a      ``011_release_1_1_closure.rst``
P8  2dacf64  npc_cluster global route           +66.9  0   +6.5    1 edge     n/a n/a      ``011_release_1_1_closure.rst``
P9  39c8a7c  npc_cluster final (GDS)            +62.7  0   +6.3    2 edges    0   n/a      ``011_release_1_1_closure.rst``
L1  39c8a7c  npc_engine  sign-off (PASS)        +55.2  0   +7.8    0          0   5,168    ``011_release_1_1_closure.rst``
L2  39c8a7c  npc_engine  ECO sign-off (PASS)    +50.4  0   +8.4    0          0   n/a      ``011_release_1_1_closure.rst``
L3  39c8a7c  npc_cluster sign-off (PASS)        +77.0  0   +5.3    0          0   n/a      ``011_release_1_1_closure.rst``
L4  39c8a7c  npc_cluster ECO sign-off (PASS)    +72.4  0   +0.7    0          0   n/a      ``011_release_1_1_closure.rst``
L5  39c8a7c  both        project checks         +53.7  0   +6.3    n/a        n/a n/a      ``011_release_1_1_closure.rst``
L6  39c8a7c  both        ECO checks             +44.3  0   +4.7    n/a        n/a n/a      ``011_release_1_1_closure.rst``
L7  39c8a7c  both        views                  n/a    n/a n/a     n/a        n/a n/a      ``011_release_1_1_closure.rst``
L8  39c8a7c  npc_engine  release bars (PASS)    +55.2  0   +7.8    0          0   n/a      ``011_release_1_1_closure.rst``
L9  39c8a7c  npc_engine  ECO release (PASS)     +50.4  0   +8.4    0          0   n/a      ``011_release_1_1_closure.rst``
L10 39c8a7c  npc_cluster release bars (PASS)    +77.0  0   +5.3    0          0   n/a      ``011_release_1_1_closure.rst``
L11 39c8a7c  npc_cluster ECO release (PASS)     +72.4  0   +0.7    0          0   n/a      ``011_release_1_1_closure.rst``
L12 39c8a7c  both        buffer classes         n/a    n/a n/a     n/a        n/a n/a      ``011_release_1_1_closure.rst``
L13 39c8a7c  both        equivalence, routed    n/a    n/a n/a     n/a        n/a n/a      ``011_release_1_1_closure.rst``
G1  a883908* npc_engine  final (GDS)            +51.8  0   +6.4    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
G2  a883908* npc_engine  final (GDS)            +66.1  0   +7.8    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
G3  a883908* npc_engine  sign-off, power only   n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
G4  a883908* npc_cluster final (GDS)            +34.6  0   +7.9    n/a        0   n/a      ``012_release_1_2_sram_clock_gating.rst``
G5  a883908* both        flat clock check       n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
G6  683ee71  npc_engine  SRAM arrivals on G2    n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
V3  d46a449  npc_engine  SRAM gate check on L1  n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
V4  b4f7585  npc_engine  SRAM clock checks      n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
M1  18a6dd6  npc_engine  sign-off (PASS)        +73.4  0   +7.9    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
M2  18a6dd6  npc_engine  ECO sign-off (PASS)    +66.1  0   +7.8    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
M3  18a6dd6  npc_cluster sign-off (FAIL)        +44.7  0   +6.3    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
M4  18a6dd6  npc_cluster ECO sign-off, stopped  n/a    n/a n/a     0          n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
N1  43b9908  npc_engine  sign-off (PASS)        +73.4  0   +7.9    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
N2  43b9908  npc_engine  ECO sign-off (PASS)    +66.1  0   +7.8    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
N3  43b9908  npc_cluster sign-off (PASS)        +53.6  0   +2.9    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
N4  43b9908  npc_cluster ECO sign-off (PASS)    +50.1  0   +3.1    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
N5  43b9908  both        project checks         +60.5  0   +5.8    n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
N6  43b9908  both        project checks, ECO    +52.5  0   +7.0    n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
N7  43b9908  both        views                  n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
N8  43b9908  npc_engine  release bars (PASS)    +73.4  0   +7.9    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
N9  43b9908  npc_engine  ECO release bars, cut  n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
N10 43b9908  npc_cluster release bars, cut      n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
N11 43b9908  npc_cluster ECO release bars, cut  n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
N12 43b9908  both        buffer classes         n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
N13 43b9908  both        equivalence, routed    n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
Q1  43b9908  npc_engine  release bars (PASS)    +73.4  0   +7.9    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
Q2  43b9908  npc_engine  ECO bars (PASS)        +66.1  0   +7.8    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
Q3  43b9908  npc_cluster release bars (PASS)    +53.6  0   +2.9    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
Q4  43b9908  npc_cluster ECO bars (PASS)        +50.1  0   +3.1    0          0   n/a      ``012_release_1_2_sram_clock_gating.rst``
Q5  43b9908  both        project checks         +60.5  0   +5.8    n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
Q6  43b9908  both        project checks, ECO    +52.5  0   +7.0    n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
Q7  43b9908  both        views                  n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
Q8  43b9908  both        buffer classes         n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
Q9  43b9908  both        equivalence, routed    n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
Q10 cbd4243* both        flat arrivals by unit  n/a    n/a n/a     n/a        n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
Q11 cbd4243* npc_cluster top tree, no NDR       n/a    n/a n/a     0          n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
Q12 cbd4243* npc_cluster top tree, NDR all      n/a    n/a n/a     0          n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
Q13 cbd4243* npc_cluster top tree, skew 15 ps   n/a    n/a n/a     0          n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
Q14 cbd4243* npc_cluster top tree, no own skew  n/a    n/a n/a     0          n/a n/a      ``012_release_1_2_sram_clock_gating.rst``
A1  a5592ef  npc_engine  sign-off (PASS)        +73.4  0   +7.9    0          0   n/a      ``013_release_1_3_port_defects.rst``
A2  a5592ef  npc_engine  ECO sign-off (PASS)    +66.1  0   +7.8    0          0   n/a      ``013_release_1_3_port_defects.rst``
A3  a5592ef  npc_cluster sign-off (FAIL)        +60.1  0   +7.9    0          0   n/a      ``013_release_1_3_port_defects.rst``
A4  a5592ef  npc_cluster ECO sign-off (FAIL)    +45.3  0   +8.3    0          0   n/a      ``013_release_1_3_port_defects.rst``
A5  a5592ef  both        project checks         +52.2  0   +7.8    n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
A6  a5592ef  both        project checks, ECO    +35.4  0   +7.7    n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
A7  a5592ef  both        views                  n/a    n/a n/a     n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
D1  c0cdec8* npc_cluster electrical, gatesim    n/a    n/a n/a     n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
B1  c0cdec8  npc_engine  sign-off (PASS)        +73.4  0   +7.9    0          0   n/a      ``013_release_1_3_port_defects.rst``
B2  c0cdec8  npc_engine  ECO sign-off (PASS)    +66.1  0   +7.8    0          0   n/a      ``013_release_1_3_port_defects.rst``
B3  c0cdec8  npc_cluster sign-off (PASS)        +80.0  0   +9.7    0          0   n/a      ``013_release_1_3_port_defects.rst``
B4  c0cdec8  npc_cluster ECO sign-off (PASS)    +71.8  0   +9.8    0          0   n/a      ``013_release_1_3_port_defects.rst``
B5  c0cdec8  both        project checks         +65.3  0   +7.8    n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
B6  c0cdec8  both        project checks, ECO    +55.6  0   +7.7    n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
B7  c0cdec8  both        views                  n/a    n/a n/a     n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
B8  c0cdec8  both        buffer classes         n/a    n/a n/a     n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
B9  c0cdec8  both        equivalence, routed    n/a    n/a n/a     n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
C1  c0cdec8  npc_engine  release bars (PASS)    +73.4  0   +7.9    0          0   n/a      ``013_release_1_3_port_defects.rst``
C2  c0cdec8  npc_engine  ECO bars (PASS)        +66.1  0   +7.8    0          0   n/a      ``013_release_1_3_port_defects.rst``
C3  c0cdec8  npc_cluster release bars (PASS)    +80.0  0   +9.7    0          0   n/a      ``013_release_1_3_port_defects.rst``
C4  c0cdec8  npc_cluster ECO bars (PASS)        +71.8  0   +9.8    0          0   n/a      ``013_release_1_3_port_defects.rst``
C5  c0cdec8  both        project checks         +65.3  0   +7.8    n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
C6  c0cdec8  both        project checks, ECO    +55.6  0   +7.7    n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
C7  c0cdec8  both        views                  n/a    n/a n/a     n/a        n/a n/a      ``013_release_1_3_port_defects.rst``
H1  3836878  both        own bench (PASS)       n/a    n/a n/a     n/a        n/a n/a      ``014_bench_faults.rst``
H2  3836878* npc_engine  bench with fault, PASS n/a    n/a n/a     n/a        n/a n/a      ``014_bench_faults.rst``
H3  3836878* npc_cluster bench with fault, PASS n/a    n/a n/a     n/a        n/a n/a      ``014_bench_faults.rst``
H4  45b4e45  both        own bench (PASS)       n/a    n/a n/a     n/a        n/a n/a      ``014_bench_faults.rst``
H5  45b4e45* npc_engine  bench with fault, FAIL n/a    n/a n/a     n/a        n/a n/a      ``014_bench_faults.rst``
H6  45b4e45* npc_cluster bench with fault, FAIL n/a    n/a n/a     n/a        n/a n/a      ``014_bench_faults.rst``
H7  45b4e45  npc_cluster function checks (PASS) n/a    n/a n/a     n/a        n/a n/a      ``014_bench_faults.rst``
H8  45b4e45  npc_engine  function checks (PASS) n/a    n/a n/a     n/a        n/a n/a      ``014_bench_faults.rst``
=== ======== =========== ====================== ====== === ======= ========== === ======== ====================================

A1 to A7 are the first release run of 1.3, at a5592ef, whose top failed
the gate-level runs and one branch's slew. D1 is sign-off's electrical and
gate-level checks alone on a development build whose build inputs equal
c0cdec8's, laid out before that commit with the same files uncommitted.
B1 to B9 are the release run of 1.3, and C1 to C7 the second clone's
``make signoff RELEASE=1`` against B1 to B4's record, with figures equal
to the B runs'.
H1 to H8 are testbench runs on RTL that equals release 1.3's. Runs marked
``*`` at 3836878 and 45b4e45 ran on a copy of the tree with one RTL fault
put in.
Runs marked ``*`` at a883908 ran with the tree step and checks of d46a449
uncommitted, G1 with the SRAM gates hung on the leaf's input net, G2 to G5
two levels up as committed. G3 is the engine's sign-off of G2, read for its
power (16.77 mW) while its later checks ran. G4's slacks are the flow's
final report at SS and FF. G2 and G4 hold the same DEF as M1 and M3, and
G2 as N1. M4 was stopped in DRC once M3's electrical miss was understood.
Rows N5 and N6 are flat timing and pass 16 of 17 checks (the engine's
utilization). A first launch of the release at 0020956 stopped at the
top's clock tree step and is not a row.
N9 to N11 were ended by a machine stop before their DRC finished and give
no figures. Q1 to Q9 are the second clone's ``make signoff RELEASE=1``
against N1 to N4's record, with figures equal to the N runs'. Q10 ran on a
development build at cbd4243, whose build inputs are 43b9908's, routed at
4 threads where the release routes at 8, with an altered copy of the flat
session script; its latest, mean and spread equal Q5's.
Q11 to Q14 are copies of that build with one setting of the top's tree
builder each (the non-default rule on no level, on every level, a 15 ps
skew limit, no skew on purpose), passed to the tree step by an uncommitted
change to its hook; their spreads are flat, from the clock check's session.
Rows V1 and V2 run the new limit report and buffer-class count on S9's
database. P1 to P9 are the flow's own figures (P5 to P8 at global
routing); P5's build ran twice at once in one folder for its first stages,
so its figures are indicative only. Rows L5 and L6 are flat timing, and
L5, L6 pass 14 of 15 checks (the engine's utilization). Runs marked ``*``
ran with settings uncommitted at that commit: P1 and P2 with the engine's
settings of b5c81b7 but a slew aim of 45 and 55 ps, P6 with a 60 ps slew aim
at the top, P7 with a 30 ps setup margin at the top.
C10 and X7 were stopped once the release run held the same layouts, C10
after 19 sign-off checks had passed (slack and electrical among them), X7
after 16. Their slacks are the flow's own. S4 was killed for memory and
then stopped, and S6 was stopped, when S3 had failed on the grid that both
shared. Rows C8, X4, K1, K2, F1 and the project-check rows of S are the flat
timing of the project's checks (F1 is the worst hold at the top's own
registers). Runs marked ``*`` ran with the 1.1 settings of their level
uncommitted on top of that commit: E9 with the half-row halo beside the
macros too, U1 and U2 with the margins and cells that their record lists.
Rows C8 and X4 are the flat timing of the project's checks. Row E5 is the sign-off command's own figure on extracted wires (area is
cell area plus macro area as the command counts it). Row T1 is the engine at
global route with the kit update applied by script and the banned cells
swapped. ``signoff.csv`` holds the figures that the sign-off command's
``record`` check compares, written by ``signoff run ... --record``.
