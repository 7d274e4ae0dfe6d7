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
