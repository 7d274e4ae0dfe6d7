Fit tile
========

A fit tile fits one calorimeter layer of one cluster. It receives the layer's cells on the
dispatch bus, forms the layer's integer energy moments while the cells load, finds the shower's
principal axis, projects the cells onto it into eight bins, and fits a one-photon and a
two-photon profile to the bins. It returns the energy sum, the shower position in the layer and
the residual sums of both fits. Every step after the load is done by a fixed microprogram that
issues one binary32 fused multiply-add and one second-slot operation a cycle. The program has no
data-dependent branches, so every job takes the same number of cycles.

The binary32 units and their exact functions are specified in the Arithmetic document. This
document names them fma, rcp, rsq, gauss, int_to_float, float_to_bin and sgn.

Algorithm
---------

Every step below is one call of a unit function, in the order given, so the result is fixed to
the bit. f(a, b, c) is fma(a, b, c), -x is x with its sign bit inverted, and 0 and 1 are +0 and
+1.0. The reference model evaluates exactly this sequence, and the program issues it.

Moments and centroid
~~~~~~~~~~~~~~~~~~~~

While the cells load, the tile forms S0 = sum E, Sx = sum E x, Sy = sum E y, Sxx = sum E x x,
Sxy = sum E x y and Syy = sum E y y as exact integers. Cells with an index at or above the count
are loaded as zero words and add nothing. The program converts the six moments with int_to_float
(s0 to syy) and forms::

   r0  = rcp(s0)
   mx  = f(sx, r0, 0)          my  = f(sy, r0, 0)
   exx = f(sxx, r0, 0)         exy = f(sxy, r0, 0)         eyy = f(syy, r0, 0)
   a   = f(-mx, mx, exx)       b   = f(-mx, my, exy)       c   = f(-my, my, eyy)

Principal axis
~~~~~~~~~~~~~~

The axis is the dominant eigenvector of the covariance M = [a b; b c]. Repeated squaring of M
makes it rank one, and a column of the result then points along the axis. One squaring step
S of a symmetric matrix (a, b, c) is::

   bb = f(b, b, 0)     s = f(a, 1, c)
   a' = f(a, a, bb)    b' = f(b, s, 0)    c' = f(c, c, bb)

The program squares M once, takes the trace T = f(a2, 1, c2) of M^2 and its reciprocal
rt = rcp(T), squares M^2 with s = T, and scales the result by rr = f(rt, rt, 0). The scaled
matrix N = M^4 / T^2 has a trace between 1/2 and 1 and eigenvalues between 0 and 1, so the three
squarings that follow can neither overflow nor lose the dominant eigenvalue, which stays above
2^-16. Squaring M first also makes the matrix positive semi-definite, whatever the rounding of
the covariance. In the last squaring the xx entry is formed as f(a, a, f(b, b, eps)) with
eps = 2^-60, far below every rounded entry of a non-zero matrix. The result P = (pa, pb, pc)
is proportional to M^32, so the minor eigenvector is suppressed by (l2/l1)^32::

   sg = sgn(pb)
   vx = f(sg, pb, pa)                  vy = f(sg, pc, pb)
   norm = f(vx, vx, f(vy, vy, 0))      y0 = rsq(norm)
   e  = f(-f(norm, 0.5, 0), f(y0, y0, 0), 1.5)
   y1 = f(y0, e, 0)
   ux = f(vx, y1, 0)                   uy = f(vy, y1, 0)

v is the x column of P plus the y column with the sign of the cross term, so it never cancels
for a rank-one P. The rsq unit gives a seed only, and e is one Newton step on it.

Projection and bins
~~~~~~~~~~~~~~~~~~~

The bin width is w = k sigma with k = 0.75. The eight bins then span plus and minus three
widths, which holds the tails of one shower and both photons of a pair up to about two widths
apart. A narrower bin (k = 0.5) cuts the tails, so the five-parameter fit is poorly held, and a
wider bin (k = 1) samples the profile too coarsely for the position. With the default width of
2.0 cells the bins are 1.5 cells wide, so cell rows at integer positions do not all fall on bin
edges. ::

   w  = f(sigma, 0.75, 0)              iw = rcp(w)
   h  = f(f(y0, iw, 0), e, 0)
   ax = f(vx, h, 0)                    ay = f(vy, h, 0)
   off = f(-h, f(vx, mx, f(vy, my, 0)), 4)

For each of the 64 cells j, in order, ub = f(ax, x_j, f(ay, y_j, off)) and the cell's E is
added to bin float_to_bin(ub). The cell coordinate is u = (ub - 4) w along the axis from the
centroid. Cells past the count add E = 0. The bin sums are exact integers, so cells that share a
bin are summed without loss. The bin values are y_i = int_to_float(B_i) and the bin centres in
units of sigma are s_0 = -2.625 and s_i = f(0.75, 1, s_(i-1)), which is exactly (i - 3.5) k.

Models and starting values
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models are fitted in units of sigma, with g(z) = gauss(z):

* one photon, f1(s) = A g(s - m)
* two photons, f2(s) = c + A1 g(s - m1) + A2 g(s - m2)

.. list-table:: Starting values
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - A
     - f(s0, ka, 0), ka = 0.75 / sqrt(2 pi) rounded to binary32
     - the peak bin of a Gaussian holding all the energy
   * - m
     - +0
     - the centroid
   * - A1, A2
     - f(A, 0.5, 0) each
     - half the energy each
   * - m1, m2
     - -0.5, +0.5
     - half a width either side of the centroid
   * - c
     - +0
     -

Iteration
~~~~~~~~~

Three iterations follow, each updating both models from the values of the iteration before.
For every bin i in order 0 to 7::

   z  = f(-m, 1, s_i)     g  = gauss(z)     q  = f(z, g, 0)
   z1 = f(-m1, 1, s_i)    g1 = gauss(z1)    q1 = f(z1, g1, 0)
   z2 = f(-m2, 1, s_i)    g2 = gauss(z2)    q2 = f(z2, g2, 0)

and each of the following sums, started at +0, becomes f(u, v, sum) for its pair (u, v):

.. list-table:: Normal-equation sums
   :header-rows: 1

   * - Model
     - Sums and their pairs
   * - one photon
     - Sgg (g, g), Sgq (g, q), Sqq (q, q), Sgy (g, y_i), Sqy (q, y_i)
   * - two photons, matrix
     - a10 (g1, 1), a20 (q1, 1), a30 (g2, 1), a40 (q2, 1), a11 (g1, g1), a21 (g1, q1),
       a22 (q1, q1), a31 (g1, g2), a32 (q1, g2), a33 (g2, g2), a41 (g1, q2), a42 (q1, q2),
       a43 (g2, q2), a44 (q2, q2)
   * - two photons, right-hand side
     - Y1 (g1, y_i), Y2 (q1, y_i), Y3 (g2, y_i), Y4 (q2, y_i)

The two-photon parameters are ordered (c, A1, m1, A2, m2), with the columns (1, g1, q1, g2, q2).
a00 = 8 and Y0 = s0 need no sums, because the bins hold all the energy.

The derivative of A g(s - m) with respect to m is A z g. The mean columns omit the factor A, so
each solve yields A times the mean's step, and the mean is updated with the reciprocal of the
amplitude from before the iteration. The solves are set up for the new amplitudes and offset
directly, with J^T y on the right-hand side, since f2 is linear in them: this is the same step
as a solve for the increments from J^T r, and it needs no residuals. A zero amplitude makes its
reciprocal zero and leaves that mean unchanged.

The one-photon solve, with rcpp the pivot reciprocal that sets singular on a zero pivot::

   p1 = rcpp(Sgg)                      l  = f(Sgq, p1, 0)
   p2 = rcpp(f(-l, Sgq, Sqq))          x2 = f(f(-l, Sgy, Sqy), p2, 0)
   A  = f(-l, x2, f(Sgy, p1, 0))       m  = f(x2, rcp(A_before), m)

The two-photon solve is LDL^T with the reciprocal of each pivot. Its four pivots after the
constant one are damped by 1/8 of their own size (Marquardt scaling). Undamped steps from the
starting values overshoot on single showers and end with a larger residual than the one-photon
fit. Because the solve yields the amplitudes themselves, the amplitude rows of the right-hand
side gain 1/8 a_kk A_k, which keeps the step exactly the damped step::

   Y1 = f(a11, f(A1, 0.125, 0), Y1)    Y3 = f(a33, f(A2, 0.125, 0), Y3)
   akk = f(akk, 1.125, 0)              for k = 1 to 4

   column 0, pivot 8:
     l_i0 = f(a_i0, 0.125, 0)                        i = 1 to 4
     a_ik = f(-l_i0, a_k0, a_ik)                     1 <= k <= i <= 4
     Y_i  = f(-l_i0, Y0, Y_i)                        i = 1 to 4
     z0   = f(Y0, 0.125, 0)
   column 1:
     r1  = rcpp(a11)
     a22 = f(-f(a21, a21, 0), r1, a22)               a32 = f(-f(a31, a21, 0), r1, a32)
     a33 = f(-f(a31, a31, 0), r1, a33)               a42 = f(-f(a41, a21, 0), r1, a42)
     l_i1 = f(a_i1, r1, 0)                           i = 2 to 4
     a43 = f(-l31, a41, a43)                         a44 = f(-l41, a41, a44)
     Y_i = f(-l_i1, Y1, Y_i)                         i = 2 to 4
     z1  = f(Y1, r1, 0)
   column 2:
     r2  = rcpp(a22)
     a33 = f(-f(a32, a32, 0), r2, a33)               a43 = f(-f(a42, a32, 0), r2, a43)
     l32 = f(a32, r2, 0)                             l42 = f(a42, r2, 0)
     a44 = f(-l42, a42, a44)
     Y3  = f(-l32, Y2, Y3)                           Y4  = f(-l42, Y2, Y4)
     z2  = f(Y2, r2, 0)
   column 3:
     r3  = rcpp(a33)
     a44 = f(-f(a43, a43, 0), r3, a44)               l43 = f(a43, r3, 0)
     Y4  = f(-l43, Y3, Y4)                           z3  = f(Y3, r3, 0)
   column 4:
     r4  = rcpp(a44)                                 x4  = f(Y4, r4, 0)
   back substitution, j = 3 down to 0:
     x_j = z_j, then x_j = f(-l_kj, x_k, x_j) for k = 4 down to j + 1
   update:
     c = x0    A1 = x1    A2 = x3
     m1 = f(x2, rcp(A1_before), m1)                  m2 = f(x4, rcp(A2_before), m2)

The entries that lead to the next pivot are updated with a product and the pivot's reciprocal,
f(-u v, r, a), so that they are ready one FMA after the reciprocal. The others use the
multipliers l, which the back substitution needs anyway. Both forms are part of the definition.

Residual sums and position
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the third iteration both models are evaluated once more. For every bin i in order, with
chi2_1 and chi2_2 started at +0::

   r1 = f(-A, gauss(f(-m, 1, s_i)), y_i)                      chi2_1 = f(r1, r1, chi2_1)
   t  = f(-A1, gauss(f(-m1, 1, s_i)), f(-c, 1, y_i))
   r2 = f(-A2, gauss(f(-m2, 1, s_i)), t)                      chi2_2 = f(r2, r2, chi2_2)

The position is the centroid moved by the one-photon mean along the axis::

   d  = f(m, sigma, 0)
   px = f(d, ux, mx)                   py = f(d, uy, my)

Special inputs
~~~~~~~~~~~~~~

The units never make an infinity or NaN (Arithmetic document), so every job runs the same
operations and every result is finite. The following results are defined by the sequence above
and are checked in the model.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - no cells, or every E zero
     - S0 = 0 and rcp(0) = +0 give mx = my = 0 and a zero covariance. The bins and sums of y are
       zero, A, A1, A2 and c become zero, and px = py = 0, chi2_1 = chi2_2 = 0.
   * - zero covariance (one cell, or all cells on one point)
     - mx and exx, like the other means and second moments, are rounded separately after
       r0 = rcp(s0), so a, b and c are zero or rounding residues, and u can be any unit vector.
       All the energy falls in one bin, bin 4 or bin 3 as the centroid rounds.
   * - zero pivot
     - rcpp(0) = +0, so that parameter's step and multipliers are zero, and singular is set.
   * - zero amplitude before an iteration
     - its reciprocal is zero and its mean keeps its value.
   * - sigma zero
     - w = 0 and rcp(0) = +0 give h = 0, and every cell falls in bin 4.
   * - sigma infinite or NaN
     - it is taken as the largest finite value. Results saturate but stay finite.
   * - degenerate layer
     - the program runs unchanged. The flag is passed to the result, and the layer is left
       out of the cluster's sums.

Instruction set
---------------

Machine state
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Use
   * - register file R0 to R31
     - 32 x 32 bits
     - binary32 values, three read ports, write port 0 for FMA results, write port 1 for
       second-slot results
   * - cell buffer
     - 64 x 32 bits
     - the cells as received (cell word of the Interface document), then the scratch store
   * - moments
     - S0 20 bits, Sx and Sy 29 bits, Sxx, Sxy and Syy 37 bits
     - exact integer sums, formed while the cells load, read by CVM
   * - bins B0 to B7
     - 8 x 20 bits, unsigned
     - bin energy sums, cleared when a job header is taken, added to by BIN, read by CVB
   * - index registers I0 to I3
     - 4 x 6 bits
     - addresses into the cell buffer and the bins
   * - loop counters C0, C1
     - 2 x 6 bits
     - loop control
   * - FMA result bus and taps P0 to P2
     - 3 x 32 bits
     - FMA results of the current and the two previous cycles
   * - second-slot result bus and taps Q0 to Q2
     - 3 x 32 bits
     - second-slot results of the current and the two previous cycles
   * - singular flag
     - 1 bit
     - set by a pivot reciprocal of zero, cleared when a job header is taken
   * - program counter
     - 9 bits
     - ROM address

Cells with an index at or above the layer's count are loaded as zero words, so they carry
E = 0, x = 0 and y = 0 and add nothing to the moments or the bins.

Instruction word
~~~~~~~~~~~~~~~~

The program ROM holds at most 512 words of 86 bits. Every word holds an FMA slot, a second slot
and a control part. The fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - f_en
     - an FMA issues
   * - 6:1
     - f_a
     - FMA operand a (operand code)
   * - 12:7
     - f_b
     - FMA operand b (operand code)
   * - 18:13
     - f_c
     - FMA operand c (operand code)
   * - 19
     - f_negp
     - the sign of operand a is inverted, so the product is negated
   * - 20
     - f_negc
     - the sign of operand c is inverted
   * - 21
     - f_we
     - the FMA result is written to register f_dst
   * - 26:22
     - f_dst
     - FMA destination register
   * - 28:27
     - b_idx
     - index register of the buffer read
   * - 34:29
     - b_off
     - offset of the buffer read, address = (I[b_idx] + b_off) mod 64
   * - 38:35
     - s_op
     - second-slot operation
   * - 44:39
     - s_src
     - second-slot operand (operand code)
   * - 45
     - s_we
     - the second-slot result is written to register s_dst
   * - 50:46
     - s_dst
     - second-slot destination register
   * - 52:51
     - s_idx
     - index register of the second-slot address
   * - 58:53
     - s_off
     - offset of the second-slot address, or the moment number of CVM
   * - 61:59
     - c_set
     - 0 none, 1 to 4 load I0 to I3, 5 load C0, 6 load C1 with c_val
   * - 67:62
     - c_val
     - value for c_set
   * - 69:68
     - c_jmp
     - 0 none, 1 JNZ C0, 2 JNZ C1, 3 END
   * - 78:70
     - c_addr
     - jump target
   * - 82:79
     - c_inc
     - bit k adds 1 (mod 64) to Ik
   * - 85:83
     - c_delay
     - idle cycles after the word, 0 to 7

Operand codes
~~~~~~~~~~~~~

The operand fields f_a, f_b, f_c and s_src share one 6-bit code.

.. list-table::
   :header-rows: 1

   * - Code
     - Operand
   * - 0 to 31
     - register R0 to R31, through a register-file read port
   * - 32 to 47
     - constant K0 to K15 of the constant table
   * - 48, 49, 50
     - P0, P1, P2: the FMA result bus in this cycle, one cycle ago, two cycles ago
   * - 51, 52, 53
     - Q0, Q1, Q2: the second-slot result bus in this cycle, one cycle ago, two cycles ago
   * - 54
     - X: the x field (bits 22:14, signed) of the buffer word at the buffer read address, as an
       exact binary32
   * - 55
     - Y: the y field (bits 31:23, signed) of that word, as an exact binary32
   * - 56
     - S: that word as a binary32 pattern
   * - 57
     - G: the job's Gaussian width sigma, binary32, from the job header
   * - 58 to 63
     - reserved, never used by the program

Every operand of one word that names X, Y or S sees the same buffer word. Negation by f_negp and
f_negc applies after the operand is selected, to every kind of operand.

Second-slot operations
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - s_op
     - Name
     - Operation
     - Latency
   * - 0
     - NOP
     - none
     -
   * - 1
     - RCP
     - rcp(src)
     - 6
   * - 2
     - RCPP
     - rcp(src), and the singular flag is set if src has a zero exponent field
     - 6
   * - 3
     - RSQ
     - rsq(src)
     - 6
   * - 4
     - GAUSS
     - gauss(src)
     - 4
   * - 5
     - CVM
     - int_to_float of moment s_off[2:0] (0 S0, 1 Sx, 2 Sy, 3 Sxx, 4 Sxy, 5 Syy)
     - 2
   * - 6
     - CVB
     - int_to_float of bin ((I[s_idx] + s_off) mod 8)
     - 2
   * - 7
     - BIN
     - k = float_to_bin(src), then Bk += E of cell ((I[s_idx] + s_off) mod 64)
     - bins updated at the end of t + 1
   * - 8
     - SGN
     - sgn(src)
     - 1
   * - 9
     - MOV
     - src
     - 1
   * - 10
     - STS
     - src is written to buffer word ((I[s_idx] + s_off) mod 64)
     - written at the end of t
   * - 11 to 15
     - reserved
     -
     -

CVM and CVB have no operand. BIN and STS have no result. The E of BIN is bits 13:0 of the
addressed buffer word, read in the issue cycle through a read path of its own, so a BIN can
address a different word from the buffer read of the same instruction.

Timing
~~~~~~

A word issues in cycle t. In that cycle the register file is read, the constants, taps and the
buffer word are selected, and every operand is captured in the input registers of its unit at the
end of the cycle. An operation of latency L puts its result on its result bus (FMA or second
slot) in cycle t + L. The FMA latency is 6. In cycle t + L the result is written to its
destination register, if the write bit is set, at the end of the cycle, and it is forwarded to
every register read of that cycle that names the destination. It is also P0 or Q0 in cycle
t + L, P1 or Q1 in t + L + 1 and P2 or Q2 in t + L + 2, whether or not it is written.

An operation therefore sees a register's new value if it issues in cycle t + L or later. It sees
a tap only within the two cycles after the result, so an operand taken from a tap is consumed no
later than 8 cycles after the FMA or reciprocal that produced it issued. Values needed later are
written to the register file or the scratch store. A register is written only through these
ports, and the program never reads a register between the issue of a write to it and that
write's result cycle. No unit interlocks or stalls: the schedule is static and fixed by the
program.

A BIN issued in cycle t reads E and its operand in cycle t and updates the bin at the end of
cycle t + 1. Two BINs may issue in consecutive cycles to the same bin. A CVB issued in cycle t
reads the bin in cycle t, so it issues at least two cycles after the last BIN. An STS issued in
cycle t writes the buffer at the end of cycle t, and a buffer read in cycle t + 1 sees the new
word. A buffer read in the cycle of a write to the same word sees the old word.

Issue rules
~~~~~~~~~~~

The program obeys the following rules, and the engine relies on them without checking them.

* At most one FMA and one second-slot operation issue in a cycle.
* Register reads are made through three ports. Port 0 reads f_a and port 1 reads f_b. Port 2
  reads f_c when an FMA issues and f_c names a register, and s_src otherwise. A second-slot
  operand may therefore name a register only when the FMA's c operand does not (for example the
  zero-addend form with c = K0).
* Every second-slot operation with a result delivers it in a different cycle from every other,
  so write port 1 and the second-slot result bus carry one result a cycle. Write port 0 carries
  one FMA result a cycle by construction. The two ports never write the same register in one
  cycle.
* A tap names a result that exists in that cycle.
* CVB issues at least two cycles after the last BIN, and no BIN reads a cell word after an STS
  has overwritten it.
* JNZ and END are never given on a word that loads the same counter with c_set.

Control
~~~~~~~

A word with c_delay = d occupies cycles t to t + d. Its operations issue in cycle t, and no
operation issues in the d cycles after it. At the end of cycle t the index registers named in
c_inc are incremented and c_set loads its register. c_set takes precedence over c_inc for the
same index register. The next word follows the last cycle of the word.

JNZ Cn tests the counter after the word's own c_set. If Cn is not zero, Cn is decremented and the
next word is c_addr, otherwise the next word is the following one and Cn stays zero. A loop of n
passes therefore loads its counter with n - 1 before its first pass and ends with JNZ to its
first word. Jumps cost no cycle. C0 and C1 give two levels of loop.

Program start and end
~~~~~~~~~~~~~~~~~~~~~

A job's header is at the tile's pins in cycle 0 and its last cell beat in cycle 32. The moments
are complete at the end of cycle 35, and the word at ROM address 0 issues in cycle 36 with I0 to
I3, C0 and C1 at zero. The taps and registers hold no defined value at the start, and the
program reads none of them before writing it.

END marks the last word, which issues no operation. In the cycle e in which it issues, the output
buffer takes the result through ordinary register reads (with the forwarding of that cycle):

.. list-table::
   :header-rows: 1

   * - Result
     - Source
   * - energy
     - moment S0
   * - px
     - R28
   * - py
     - R29
   * - chi2_1
     - R30
   * - chi2_2
     - R31
   * - singular
     - the singular flag
   * - layer, slot, degenerate
     - the job header

The tile can take the next header at its pins in cycle e + 1, so fit_cycles is e + 1.

ROM and constant table
~~~~~~~~~~~~~~~~~~~~~~

The module fit_rom holds the program and the constant table as combinational lookups:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - rom_addr
     - 9
     - in
     - program address
   * - rom_word
     - 86
     - out
     - the instruction word, zero beyond the program
   * - const_index
     - 4
     - in
     - constant number
   * - const_value
     - 32
     - out
     - constant K[const_index], binary32

Both are generated with the program by the assembler. K0 is +0 and K1 is +1.0 in every version of
the program. The other constants are listed with the program below.

Program
-------

The program is written by hand in the assembler source model/fit_program.txt, as blocks of
operations each placed at a cycle counted from its block's start. The assembler packs the
operations of a cycle into one word, turns runs of empty cycles into the delay field, and
writes the ROM module. Every value has a name bound to a register, and each operand names the
value it expects, so the checker can tell which write a read was meant to see.

.. list-table:: Blocks, with the cycle of their first word counted from the header at the pins
   :header-rows: 1

   * - Block
     - Cycles
     - Work
   * - axis
     - 36 to 201
     - moments, centroid, covariance, axis, projection of the first seven cells, bin centres
       and starting amplitudes
   * - binloop
     - 202 to 329
     - 64 passes of two words: one cell's two FMAs and the BIN of the cell seven passes back
   * - setup
     - 330 to 344
     - bin centres and centroid to the scratch store, starting means
   * - iter0, pass, chain
     - 345 to 1,325
     - three iterations of 327 cycles, looped on C0
   * - final
     - 1,326 to 1,447
     - residual sums and position, END in cycle 1,447

An iteration is one 29-cycle pass per bin followed by 95 cycles of solves. A pass issues the
three model values of its bin (z, gauss, q), 16 of the sums of that bin and the other 7 sums of
the bin before, so that every FMA slot of the pass is used. The sums live in the scratch store.
Each FMA reads its sum from the buffer, and an STS writes the result back from the FMA tap six
cycles later. iter0 is the pass of bin 0, which starts the sums from zero, pass runs bins 1 to 6
on C1, and chain is the pass of bin 7, whose sums go to registers, followed by the 5 x 5 and
2 x 2 solves. The one-photon solve and the right-hand sides fill the gaps of the pivot chain,
which issues every reciprocal six cycles after the FMA that forms its pivot.

.. list-table:: Scratch store after binning
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 7
     - bin centres s_0 to s_7
   * - 8 to 31, 36
     - the running sums of the current iteration and the two damping terms
   * - 32 to 35
     - mx, my, ux, uy

.. list-table:: Constant table
   :header-rows: 1

   * - K
     - Value
     - K
     - Value
   * - 0
     - +0
     - 6
     - 0.125
   * - 1
     - 1.0
     - 7
     - 0.75 (k)
   * - 2
     - 0.5
     - 8
     - 0x3E99319F (0.75 / sqrt(2 pi))
   * - 3
     - -0.5
     - 9
     - 2^-60 (eps)
   * - 4
     - 1.5
     - 10
     - -2.625 (s_0)
   * - 5
     - 4.0
     - 11
     - 1.125 (damping)

K12 to K15 are zero.

The program has 364 words of the 512 and 12 constants. fit_cycles is 1,448, against the target
of 1,480 and the limit of 1,536, as printed by the assembler::

   $ python3 model/fitasm.py -o rtl/fit_rom.v
   words: 364 of 512, constants: 12 of 16
   issued: 1211 FMA, 763 second-slot operations
   peaks: 29 live registers, 37 scratch words, 3 register reads a cycle
   schedule: 1448 cycles
   schedule check passed

Schedule checker
----------------

The assembler follows the program's control flow with its loop counts and checks every issued
word in cycle order. A program that breaks a rule is rejected and no ROM is written.

* At most three register reads a cycle, and the FMA's c operand and the second-slot operand
  never both need read port 2.
* At most one result a cycle on each write port and on each result bus, and never both ports to
  one register. An rcp issued two cycles before a gauss is caught here.
* A register operand names a value. The value's latest write must have reached its result cycle
  (no read before the producer's latency), and the register must still hold it (no overwrite of
  a value with a pending read).
* No register is read in the cycles between the issue of a write to it and that write's result
  cycle, whatever value the read names. The engine may assert this rule without knowing the
  names.
* A tap names the value it expects, and the FMA or second-slot result of that age must be that
  value. A tap is at most two cycles old, so a value taken from the bypass is consumed at most
  8 cycles after the FMA or reciprocal that made it.
* A buffer read of x, y or E finds a cell that no STS has overwritten, and a scratch read finds
  the array that its operand names.
* A CVB issues at least two cycles after the last BIN.
* At END no result is in flight and R28 to R31 hold px, py, chi2_1 and chi2_2.
* At most 32 register values are live (from their result to their last read) and at most 64
  scratch words are in use.

``python3 model/fitasm.py --self-test`` assembles small programs with each kind of fault (an rcp
and a gauss two cycles apart, an early read, an overwrite before a read, a read while a write is
in flight, four register reads, a stale tap) and passes only if each is reported and a clean
program is not. ``python3 model/fitasm.py --compare rtl/fit_rom.v`` fails if the committed ROM
module is not the one the program assembles to.

Model
-----

model/tile.py holds two evaluations of a layer. fit_layer() decodes the ROM words and issues
them cycle by cycle as the engine does, with the result buses, taps, pending writes, bin and
scratch timing of the instruction set, so the model and the RTL share the program. reference()
is the sequence of this document written as straight code. ``python3 model/tile.py`` compares
the two bit for bit on 15 directed layers and 40 random ones and requires every output to be
finite. The directed layers are: no cells, every E zero, one cell at (0, 0), 64 cells on one
point, 64 cells of 16,383 at (-256, -256), 40 cells on one line sharing bins, cells in two bins
with sigma 100, stale cells past the count, two cells 400 apart (which ends in a zero pivot
and sets singular), sigma zero and near the largest finite value, two
single showers and two pairs of showers (single showers give chi2_2 about 0.6 to 0.8 of chi2_1,
pairs 0.07 to 0.6).
