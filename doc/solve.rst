The solve turns the accumulated sums of each PRB into the weight words of its
eight chains. The factor unit (``pimc_ldl``) loads and equilibrates the 4x4
Gram matrix and factors it as G = U\ :sup:`H` D U with U unit upper
triangular. The lanes (``pimc_backsub``) normalize each chain's
cross-correlations and run the forward substitution, the scaling by the
reciprocal pivots and the backward substitution. The control
(``pimc_solve_ctrl``) reads the accumulator words, hands the factor to the
lanes, converts the three basis weights to the apply format and writes them.
The replica weight is computed and dropped.

Every operation below works on signed integers. The model of the solve is
the reference, and the RTL matches it bit for bit.

Number formats
~~~~~~~~~~~~~~

The values of the solve use the formats in the following table. A word is a
24-bit signed integer, and saturation to a word clamps to
[-2\ :sup:`23`, 2\ :sup:`23` - 1].

=========================  ==========  ======================================================
Value                      Format      Scale
=========================  ==========  ======================================================
Gram items, loads          24 bits     as accumulated; loads are unsigned
Equilibrated entries A     24 bits     G\ :sub:`jk` 2\ :sup:`s_j + s_k`
Pivots D\ :sub:`j`         24 bits     scale of A
Unit factor U\ :sub:`jk`   24 bits     16 fractional bits
Reciprocal mantissa        24 bits     -floor(2\ :sup:`45` / n), n the pivot normalized to [2\ :sup:`22`, 2\ :sup:`23`)
Scaled reciprocal          24 bits     the mantissa aligned to the common exponent Q
Chain values               24 bits     per chain, exponent T
Weight mantissas           12 bits     value m 2\ :sup:`e-15`, e from 0 to 15
=========================  ==========  ======================================================

Rounding is to nearest with ties up: for a shift n > 0,
rnd(v, n) = (v + 2\ :sup:`n-1`) >> n with an arithmetic shift, and
rnd(v, 0) = v. The lead of a word is the bit length of v for v >= 0 and of
-v - 1 otherwise, so that v lies in [-2\ :sup:`lead`, 2\ :sup:`lead`).

Multiply-accumulate
~~~~~~~~~~~~~~~~~~~

Every arithmetic step of the factor and the lanes is one complex
multiply-accumulate on words:

  r = sat24(rnd(x 2\ :sup:`16` - a b', n)),  b' = conj(b) or b

It is applied to the real and imaginary parts separately. The product is
exact, and the only rounding is the final one. A real operand has an
imaginary part of 0. Three uses shift a value through the multiplier. A
power operand b = -2\ :sup:`k` (k from 0 to 23) multiplies a by
2\ :sup:`k`, and with n > 0 the value is divided by 2\ :sup:`n` with
rounding. A shift by d is therefore b = -2\ :sup:`d`, n = 0 for d >= 0, and
b = -1, n = -d for d < 0. The reciprocal mantissa is negative, so the
products with it carry no further negation.

Factor
~~~~~~

The factor unit first adds the loads. G00, G11 and G22 receive
``LOAD_BASIS`` and G33 receives ``LOAD_REPLICA``, each saturating to a word.
Each diagonal then gets an equilibration shift s\ :sub:`j` =
(23 - bitlength(G\ :sub:`jj`)) >> 1, or 0 when G\ :sub:`jj` <= 0. Entry
(j, k) is multiplied by 2\ :sup:`s_j + s_k` with saturation, which brings
every positive diagonal to [2\ :sup:`21`, 2\ :sup:`23`). Equilibration keeps
the replica diagonal, which is typically below 64, at full precision.

The factor follows in the order of the next table, where P\ :sub:`jk`
denotes an entry after its updates. Steps that write the same entry are
executed in the order shown, because each rounds.

======  ============================================  =============================================
Step    Operation                                     Multiply-accumulate
======  ============================================  =============================================
1       reciprocal of D0 = A00                        none, see below
2       U0k = P0k / D0, k = 1, 2, 3                   x = 0, a = P0k, b = mantissa 0, n = 7 + q0
3       D1 = A11 - Re(P01 conj(U01))                  x = A11, n = 16, real part kept
4       reciprocal of D1                              none
5       P1k = A1k - P0k conj(U01), k = 2, 3           n = 16
6       D2 = A22 - Re(P02 conj(U02))                  n = 16
7       P23 = A23 - P03 conj(U02)                     n = 16
8       D3 = A33 - Re(P03 conj(U03))                  n = 16
9       U1k = P1k / D1, k = 2, 3                      n = 7 + q1
10      D2 = D2 - Re(P12 conj(U12))                   n = 16
11      reciprocal of D2                              none
12      P23 = P23 - P13 conj(U12)                     n = 16
13      D3 = D3 - Re(P13 conj(U13))                   n = 16
14      U23 = P23 / D2                                n = 7 + q2
15      D3 = D3 - Re(P23 conj(U23))                   n = 16
16      reciprocal of D3                              none
17      scaled reciprocals of D0 to D3                x = 0, a = mantissa j, b = -1, n = qj - Q
======  ============================================  =============================================

The reciprocal of a pivot D above the floor of 512 uses its leading-one
position q (9 to 22). The pivot is normalized to n = D 2\ :sup:`22-q`, and
the mantissa is -floor(2\ :sup:`45` / n), between -2\ :sup:`23` and
-2\ :sup:`22`, so that 1/D = -mantissa 2\ :sup:`-(23+q)` to within one unit
in 2\ :sup:`22`. The division is restoring and exact. It starts from a
remainder of 2\ :sup:`21`, takes one quotient bit per cycle over 24 cycles,
and delivers the negated quotient in the cycle after. A pivot at or below
the floor, negative ones included, gives a mantissa of 0 and q = 0, so its
column of U, its scaled reciprocal and the weights that depend on it are 0.
Such a pivot among D0 to D2 sets ``PIVOT_FLOOR``. The replica pivot D3 is
at the floor whenever a PRB without pilots has no replica load, which is
normal and not flagged.

The common exponent Q is the smallest q of the pivots above the floor, or 22
when none is. Step 17 aligns every mantissa to it, so the lanes scale with a
fixed shift of 23.

Lanes
~~~~~

Each lane holds the four complex values of its chains in place. A chain
starts from its cross-correlations c\ :sub:`0` to c\ :sub:`3`. Its exponent
T is the largest lead(v) + s\ :sub:`j` over the nonzero parts v of each
c\ :sub:`j`, or 0 when all are 0. Every c\ :sub:`j` is then shifted by
s\ :sub:`j` + 21 - T through the multiplier, so the largest lies within
[-2\ :sup:`21`, 2\ :sup:`21`]. The lane steps follow in the order of the
table.

======  ==========================================  ===================================
Step    Operation                                   Multiply-accumulate
======  ==========================================  ===================================
0       chain exponent T                            none
1-4     normalize c0 to c3                          x = 0, power operand
5       z1 = c1 - conj(U01) z0                      conj, n = 16
6       z2 = c2 - conj(U02) z0                      conj, n = 16
7       z3 = c3 - conj(U03) z0                      conj, n = 16
8       z2 = z2 - conj(U12) z1                      conj, n = 16
9       z3 = z3 - conj(U13) z1                      conj, n = 16
10      z3 = z3 - conj(U23) z2                      conj, n = 16
11-14   vj = zj times scaled reciprocal j           x = 0, n = 23
15      w2 = v2 - U23 w3, with w3 = v3              n = 16
16      w1 = v1 - U13 w3                            n = 16
17      w0 = v0 - U03 w3                            n = 16
18      w1 = w1 - U12 w2                            n = 16
19      w0 = w0 - U02 w2                            n = 16
20      w0 = w0 - U01 w1                            n = 16
======  ==========================================  ===================================

Weight conversion
~~~~~~~~~~~~~~~~~

Lane value w\ :sub:`k` stands for the weight
w\ :sub:`k` 2\ :sup:`s_k + T - Q - 17`. The largest part sets the exponent.
B is the largest lead(v) + s\ :sub:`k` over the nonzero parts v of
w\ :sub:`0` to w\ :sub:`2`, and the raw exponent is E = T - Q - 13 + B. The
exponent e is E limited to 0 to 15. Each part becomes the mantissa
sat12(v 2\ :sup:`h`), with h = s\ :sub:`k` + T - Q - 2 - e. A left shift is
exact, and a right shift rounds as above. The mantissa saturates to
[-2048, 2047]. When all six parts are 0, the word is 0 with e = 0.

E above 15 means a weight beyond the format. The word then keeps e = 15 with
saturated mantissas, and ``WEIGHT_CLAMP`` is set. E below 0 means small
weights, which are rounded on the finest grid of 2\ :sup:`-15`. The word
layout is given with the apply arithmetic.

Over the random well-conditioned PRBs of the model's tests (basis amplitude
400 to 2,000, weights 0.01 to 3, a user of 3,000 on 24 pilot REs), the
weights agree with a floating-point solve of the same loaded sums to four
mantissa steps of the largest weight, with weights below 1/16 held to the
grid at e = 0. This does not hold in general, as given under Accuracy limit
at the end of the solve section. At basis amplitudes below 400 the user's
pilots weigh more in the sums, and the error can exceed four steps as in case A
there.

Schedule
~~~~~~~~

The solve runs as a two-stage PRB pipeline in periods. In period k the
factor works on PRB k, while the lanes, the conversion and the writes work
on PRB k - 1. A period ends when both are done, so 107 periods cover the
106 PRBs. At the end of a period the factor results, the shifts and Q move
to the lanes' registers.

Each period reads the accumulator twice for the factor, in its first two
cycles, at addresses {0, PRB} and {1, PRB}. The word of macro m is chain
2m at the first address and chain 2m + 1 at the second. Its Gram items are
written into the factor's entry registers in the cycle after each read, and
the loads are added in place in cycle 3, when the factor starts. The factor
issues 30 multiply-accumulates and four reciprocals in about 150 cycles.

The factor has no multiply-accumulate unit of its own. It issues into the
unit of lane 0, which stalls in every cycle in which the factor issues. A
result is written four cycles after its operands are selected, so an
operation that needs a result of one of the three operations before it
waits until the unit is empty. Every reciprocal and the first use of each
new reciprocal wait in the same way.

A lane serves ceil(8/L) chains but holds four at a time. Group g of lane l
contains chains l + 4gL to l + (4g + 3)L. For each group the lanes read
the same two addresses again, from cycle 2 of the period on, capture their
chains' cross-correlations and run the 21 steps with one step of each chain
in turn, so a chain's next step reads results that are exactly four cycles
old. A slot without a chain (L = 3 and 4) idles in its turn. The conversion
then takes the group's chains into a three-stage pipeline, one per cycle,
and stalls while a write waits for its grant. The next group is read once
all chains of the group have entered the conversion. The words go to
address {bank, chain, PRB}, one per granted cycle.

With G = ceil(ceil(8/L) / 4) groups and the write port granted, a period
lasts about

  P = max(153, G (92 + 4L) + 36) cycles,

where 153 is the factor's time. The solve, from the cycle of ``start`` to
that of ``done``, lasts about 107 P cycles. The solve unit testbench is built
once for each lane count from 1 to 4 and measures a full solve with the write
port granted in every cycle and at random in three cycles in four. It fails
when either solve exceeds the bound derived under Slot timing and solve
schedule. Its figures are given in the following table.

=====  ========  =================  =====================
Lanes  Period    Solve, granted     Solve, 75% granted
=====  ========  =================  =====================
1      228       24,399             24,576
2      153       16,326             16,327
3      153       16,327             16,328
4      153       16,331             16,332
=====  ========  =================  =====================

A pulse on ``abort`` stops every part of the solve in the next cycle and
leaves the bank not ready. Writes already made stay in the bank, which the
apply does not switch to. The next ``start`` begins again from PRB 0. A
``start`` while busy is ignored.

Pipeline stages
~~~~~~~~~~~~~~~

Every lane contains one multiply-accumulate unit (``pimc_solve_cmac``) of
four stages, and the factor shares the unit of lane 0. The first stage
selects the operands, the owner's register file is the fourth, and a result
can be read four cycles after its operands. Write enables travel with each
operation as one-hot vectors, and the lanes decode their steps one cycle
ahead into registers. The stages are listed in the following table.

=====================  =========================  ==================================================
Register               Stage                      Logic before the register
=====================  =========================  ==================================================
``s1_x_*``             1, ``pimc_solve_cmac``     operand selection from the owner's registers
``s1_a_*``             1, ``pimc_solve_cmac``     as above
``s1_b_*``             1, ``pimc_solve_cmac``     as above
``s2_sum_*``           2, ``pimc_solve_cmac``     Booth rows of four 24x24 products, 3:2
                                                  reduction of 28 rows to two
``s2_carry_*``         2, ``pimc_solve_cmac``     as above
``s3_total_*``         3, ``pimc_solve_cmac``     50-bit parallel-prefix addition, overflow test
``s4_entry_*``         4, ``pimc_ldl``            shift by n, saturation to a word
``s4_unit_*``          4, ``pimc_ldl``            as above
``s4_reciprocal``      4, ``pimc_ldl``            as above
``s4_value_*``         4, ``pimc_backsub``        as above
``lead_value``         1, ``pimc_backsub``        leads of a chain's four values
``chain_lead``         2, ``pimc_backsub``        largest lead, the chain exponent T
``s1_*``               1, ``pimc_solve_pack``     chain selection, leads of six parts and of
                                                  three weights
``s2_*``               2, ``pimc_solve_pack``     largest lead, exponent and its limit, shift
                                                  distances
``s3_word``            3, ``pimc_solve_pack``     shift and rounding, saturation
=====================  =========================  ==================================================

The reciprocal (``pimc_recip``) registers the pivot and its leading-one
position at start, normalizes it in the next cycle, and then runs a loop of
one restoring division step per cycle, a 24-bit subtraction and selection.

The multiply-accumulate unit stays at four stages. A lane takes one step of
each of its four held chains in turn, so a chain finds its previous result
only when the latency is at most four cycles. Each further stage would add
one idle cycle to each of the 21 steps of a group, which at one lane, with
two groups per period and 107 periods, is 4,494 cycles per stage. Five
stages would bring the one-lane solve to about 29,070 cycles, 3% inside the
bound, and six would exceed it.
