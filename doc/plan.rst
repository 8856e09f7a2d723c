Yacuiba-BICM specification
==========================

Design
------

Yacuiba-BICM is the bit-interleaved coded modulation stage of a multichannel DVB-T2
exciter. It takes 16K LDPC codewords from the encoder one FEC block at a time, interleaves
their bits, maps them to rotated QPSK, 16-QAM, 64-QAM or 256-QAM cells, applies the cyclic
Q delay and the cell interleaver, and returns the cells to the frame builder on request, one
cell per lane per clock. It is one flat block in IHP SG13G2 with 16 SRAM macros, clocked at
140 MHz, with full scan in four staggered shift groups and a memory BIST controller. The
size parameter ``LANES`` is 2 in this build, so the block serves 32 channels of 8 MHz. Its
output matches the reference model bit for bit in every channel mode.

You find the ports, registers and protocols in the interface specification. This document
gives the function, the figures behind it, and the physical plan.

Data flow and units
-------------------

Data flows from the encoder on the west edge to the frame builder on the east edge. Each unit
is one module.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Job
     - Main figures
   * - ``twist_writer``
     - Takes beats and the header, writes each column from its twisted start into the bit
       banks on port A with bit masks
     - 16 bits a clock, two block slots
   * - ``row_reader``
     - Reads all eight bit banks on port B, realigns each column by its twist and hands rows
       to the demultiplexer
     - 256 bits a read
   * - ``bit_demux``
     - Maps row bits to cell labels by the demultiplexer table of the modulation and rate
     - at least 1.25 x ``LANES`` labels a clock
   * - ``cell_addr_gen``
     - Steps the permutation L0(q), adds P(r) modulo Ncells, drops invalid candidates
     - at least 2 x ``LANES`` candidates a clock
   * - ``pair_writer``
     - Forms the pair of a label and its cyclic predecessor's label and writes it at output
       position L_r(q) of the block's cell slot with bit masks, yielding a bank to a lane's read
     - at least 1.25 x ``LANES`` pairs a clock
   * - ``lane_reader``
     - Reads each 64-bit row of its own copy once, in order, holds it and picks each pair at
       its offset
     - one pair a clock, one bank read a row, prefetch of 8 pairs
   * - ``rotation_mapper``
     - Forms I from the cell's label and Q from the predecessor's, rotated and rounded to
       12 bits
     - one per lane, 5 pipeline stages
   * - ``block_ctrl``
     - Checks headers, tracks the two bit slots and the four cell slots, derives r and P(r),
       drives ``fb_avail`` and the output flags, drains for BIST
     -
   * - ``apb_regs``
     - APB3 slave on ``pclk``, core registers and mode table in the ``clk`` domain
     - 32 mode entries
   * - ``mbist_ctrl``
     - March C- sequencer on the macros' BIST ports
     - all 16 macros at once
   * - ``scan_stagger``
     - Phase counter and the group clock gates
     - four groups and the APB test gate

SRAMs, clock gates, clock muxes and synchronisers sit behind the wrappers ``sram_2p_256x32``,
``sram_1p_256x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync``. Both SRAM
wrappers hold the same test collar, ``bist_collar``.

Bit path
--------

The encoder stream carries each codeword after parity interleaving, as described in
ETSI EN 302 755, clause 6.1.3 (Bit interleaver). Stream bit u_i (i = 0 to 16199, in the
order received) holds the information bits 0 to Kldpc-1 in order, then the parity bits in 360-bit
groups. Stream bit Kldpc + 360t + s carries natural parity bit Qldpc x s + t, for 0 <= s < 360
and 0 <= t < Qldpc.

Code rates
~~~~~~~~~~

The code rate is a 3-bit field of the mode table, coded as the L1 signalling field PLP_COD.

.. list-table::
   :header-rows: 1

   * - Code
     - Rate
     - Kldpc
     - Qldpc
   * - 0
     - 1/2
     - 7200
     - 25
   * - 1
     - 3/5
     - 9720
     - 18
   * - 2
     - 2/3
     - 10800
     - 15
   * - 3
     - 3/4
     - 11880
     - 12
   * - 4
     - 4/5
     - 12600
     - 10
   * - 5
     - 5/6
     - 13320
     - 8
   * - 6
     - 1/3
     - 5400
     - 30
   * - 7
     - 2/5
     - 6480
     - 27

Parity interleaving and column twist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ETSI EN 302 755, clause 6.1.3 (Bit interleaver) applies parity interleaving and the column
twist to 16-QAM, 64-QAM and 256-QAM at every rate. For QPSK it applies no column twist, and
parity interleaving only at rates 1/3 and 2/5. Because the encoder always delivers the
parity-interleaved order, the block restores the natural parity order for QPSK at the other
rates.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Rates 1/3 and 2/5
     - Other rates
   * - QPSK
     - parity interleaving kept (v = u), no twist
     - parity interleaving undone, no twist
   * - 16-QAM, 64-QAM, 256-QAM
     - parity interleaving kept, column twist
     - parity interleaving kept, column twist

For QPSK at rates other than 1/3 and 2/5, v[k] = u[k] for k < Kldpc, and
v[Kldpc + n] = u[Kldpc + 360 x (n mod Qldpc) + (n div Qldpc)].

For the QAM modulations, stream bit u_i is written to column c = i div Nr at row
r = ((i mod Nr) + tc[c]) mod Nr. The output v is read row by row, column 0 first, so
v[r x Nc + c] is the bit at row r of column c.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Nc
     - Nr
     - Twist tc for columns 0 to Nc-1
   * - 16-QAM
     - 8
     - 2025
     - 0, 0, 0, 1, 7, 20, 20, 21
   * - 64-QAM
     - 12
     - 1350
     - 0, 0, 0, 2, 2, 2, 3, 3, 3, 6, 7, 7
   * - 256-QAM
     - 8
     - 2025
     - 0, 0, 0, 1, 7, 20, 20, 21

Demultiplexer
~~~~~~~~~~~~~

The demultiplexer follows ETSI EN 302 755, clause 6.2.1 (Bit to cell word demultiplexer).
Each row of Nsub = Nc bits, b_e = v[row x Nsub + e], gives y[mux[e]] = b_e. A 16-QAM or 64-QAM
row gives two cells, cell 2 x row from y_0 to y_(m-1) and cell 2 x row + 1 from y_m to
y_(2m-1). A 256-QAM row gives one cell, y_0 to y_7. The label of a cell is an m-bit number
with y_0 as its most significant bit, where m is 2, 4, 6 or 8 bits per cell.

The table gives mux[e] for e = 0, 1, 2 and so on.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Modulation
     - Rate 1/3
     - Rate 2/5
     - Other rates
   * - 16-QAM
     - 6,0,3,4,5,2,1,7
     - 7,5,4,0,3,1,2,6
     - 7,1,4,2,5,3,6,0
   * - 64-QAM
     - 4,2,0,5,6,1,3,7,8,9,10,11
     - 4,0,1,6,2,3,5,8,7,10,9,11
     - 11,7,3,10,6,2,9,5,1,8,4,0
   * - 256-QAM
     - 4,0,1,2,5,3,6,7
     - 4,0,5,1,2,3,6,7
     - 7,3,1,5,2,6,4,0

QPSK has no demultiplexing. The label of cell j is {v[2j], v[2j+1]}, with v[2j] as y_0.

.. list-table:: Cells per block
   :header-rows: 1

   * - Modulation
     - Bits per cell m
     - Ncells
   * - QPSK
     - 2
     - 8100
   * - 16-QAM
     - 4
     - 4050
   * - 64-QAM
     - 6
     - 2700
   * - 256-QAM
     - 8
     - 2025

Mapping and rotation
--------------------

Mapping follows ETSI EN 302 755, clause 6.2.2 (Cell word mapping into I/Q constellations).
The I axis takes bits y_0, y_2, y_4 and so on, the Q axis y_1, y_3, y_5 and so on. Each axis
index is the binary number of its bits with the first as most significant bit. The top axis bit
is the sign (0 positive), and the other bits index the magnitude.

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Modulation
     - Level by axis index
     - Divisor
     - Angle phi (degrees)
   * - QPSK
     - 1, -1
     - sqrt(2)
     - 29.0
   * - 16-QAM
     - 3, 1, -3, -1
     - sqrt(10)
     - 16.8
   * - 64-QAM
     - 7, 5, 1, 3, -7, -5, -1, -3
     - sqrt(42)
     - 8.6
   * - 256-QAM
     - 15, 13, 9, 11, 1, 3, 7, 5, -15, -13, -9, -11, -1, -3, -7, -5
     - sqrt(170)
     - 3.576334375

Rotation and the cyclic Q delay follow ETSI EN 302 755, clause 6.3 (Constellation rotation and
cyclic Q delay). Rotation is a per-channel setting of the mode table. With rotation on, cell q
of a block gives

* I = xI(q) cos(phi) - xQ(q) sin(phi)
* Q = xI(q-1) sin(phi) + xQ(q-1) cos(phi)

where x is the normalised level and cell q-1 of cell 0 is cell Ncells-1 of the same block.
Cells are counted in the input order, before the cell interleaver. With rotation off,
I = xI(q) and Q = xQ(q), and there is no Q delay.

Fixed point
~~~~~~~~~~~

Model and RTL use the same integer tables, with one entry per modulation and magnitude a of a
level (a = 1, 3, 5 and so on). Here n is the square of the divisor.

.. code-block:: text

   rotation on:   C(a) = floor(8192 * cos(phi) * a / sqrt(n) + 0.5)
                  S(a) = floor(8192 * sin(phi) * a / sqrt(n) + 0.5)
   rotation off:  C(a) = floor(8192 * a / sqrt(n) + 0.5)
                  S(a) = 0

   I = (sI  * C(aI)  - sQ  * S(aQ)  + 4) >> 3
   Q = (sI' * S(aI') + sQ' * C(aQ') + 4) >> 3

In these, s is the sign of a level (+1 or -1) and a its magnitude. The primed values belong to
the predecessor's label with rotation on and to the cell's own label with rotation off, and >>
is an arithmetic shift.
The result is a 12-bit two's complement number with 1024 = 1.0. The largest magnitude is 1249
(256-QAM, level 15 on both axes), so every value fits. The RTL package ``rotation_tables_pkg``
is generated from these formulas by the model, and a model test checks that it is current.

.. list-table:: Integer tables
   :header-rows: 1

   * - Modulation
     - Magnitude a
     - C, rotation on
     - S, rotation on
     - C, rotation off
   * - QPSK
     - 1
     - 5066
     - 2808
     - 5793
   * - 16-QAM
     - 1
     - 2480
     - 749
     - 2591
   * - 16-QAM
     - 3
     - 7440
     - 2246
     - 7772
   * - 64-QAM
     - 1
     - 1250
     - 189
     - 1264
   * - 64-QAM
     - 3
     - 3750
     - 567
     - 3792
   * - 64-QAM
     - 5
     - 6249
     - 945
     - 6320
   * - 64-QAM
     - 7
     - 8749
     - 1323
     - 8848
   * - 256-QAM
     - 1
     - 627
     - 39
     - 628
   * - 256-QAM
     - 3
     - 1881
     - 118
     - 1885
   * - 256-QAM
     - 5
     - 3135
     - 196
     - 3141
   * - 256-QAM
     - 7
     - 4390
     - 274
     - 4398
   * - 256-QAM
     - 9
     - 5644
     - 353
     - 5655
   * - 256-QAM
     - 11
     - 6898
     - 431
     - 6911
   * - 256-QAM
     - 13
     - 8152
     - 509
     - 8168
   * - 256-QAM
     - 15
     - 9406
     - 588
     - 9424

Rotation tables and the reference paper
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paper "Design and Implementation of QPSK Modulator Using FPGA Based on DDS algorithm"
keeps a quarter of a sine period in its look-up table and restores the other three quarters from
the two top phase bits (section 2, Proposed Methodology, and section 4, Implementation
details). A rotated constellation does not have that symmetry. Rotation keeps only the
symmetry z to -z, so a table of the first quadrant with the I sign applied gives wrong values.
For QPSK at 29 degrees, the point (-1 + j)/sqrt(2) has a rotated I of -0.961, but a first-quadrant
table gives -0.276.

The mapper therefore keeps the paper's idea of storing magnitudes and restoring signs, but
applies it per axis. It stores C and S for each magnitude, takes a sign from each axis bit, and
forms each output with one adder and one rounding. For 256-QAM that is 8 entries in each of the
two tables.

Cell interleaver
----------------

The cell interleaver follows ETSI EN 302 755, clause 6.4 (Cell interleaver). Input cell q of a
block, that is its label pair, goes to output position L_r(q) = (L0(q) + P(r)) mod Ncells. The
block applies the permutation on the write side. Output cell k is then read in order.

L0 generator
~~~~~~~~~~~~

The word R'_i has Nd-1 bits. R'_0 and R'_1 are 0 and R'_2 is 1. For i > 2, R'_i[j] = R'_(i-1)[j+1]
for j = 0 to Nd-3, and R'_i[Nd-2] is the XOR of the tap bits of R'_(i-1). Then
R_i = R'_i + (i mod 2) x 2^(Nd-1), and L0 is the sequence of R_i (i = 0, 1, 2 and so on) that are
below Ncells.

.. list-table::
   :header-rows: 1
   :widths: 12 6 12 40 30

   * - Modulation
     - Nd
     - Taps
     - First values of L0
     - First values of P
   * - QPSK
     - 13
     - 0, 1, 4, 6
     - 0, 4096, 1, 6144, 1024, 4608, 256, 4224
     - 0, 4096, 2048, 6144, 1024
   * - 16-QAM
     - 12
     - 0, 2
     - 0, 2048, 1, 3072, 512, 2304, 128, 2112
     - 0, 2048, 1024, 3072, 512
   * - 64-QAM
     - 12
     - 0, 2
     - 0, 2048, 1, 512, 2304, 128, 2112, 32
     - 0, 2048, 1024, 512, 2560
   * - 256-QAM
     - 11
     - 0, 3
     - 0, 1024, 1, 1536, 256, 1152, 64, 1056
     - 0, 1024, 512, 1536, 256

Note the direction. At 256-QAM with P = 0, output cells 1 to 4 are input cells 2, 1012, 78 and
2023, not 1024, 1, 1536 and 256.

Shift P(r)
~~~~~~~~~~

P(r) is the r-th value, counted from 0, of the sequence bitreverse_Nd(k) for k = 0, 1, 2 and so
on, keeping only values below Ncells. The first values are in the table above.

r is the block's position within its TI block, as defined in ETSI EN 302 755, clause 6.5 (Time
interleaver), not its index in the interleaving frame. The mode table gives N, the FEC blocks per
interleaving frame (1 to 1023), and T, the TI blocks per interleaving frame (1 to 255, T <= N).
With small = N div T and big = N mod T, the first T-big TI blocks hold small FEC blocks and the
last big hold small+1. For header index i

* r = i mod small if i < (T-big) x small,
* r = (i - (T-big) x small) mod (small+1) otherwise.

For example, N = 100, T = 2 and i = 50 give r = 0.

``block_ctrl`` finds P(r) by stepping k two candidates a clock. The worst case is r = 1022 at
64-QAM, which needs 1549 candidates, that is 775 clocks. This is below the 1013 clocks in which
the block is received, so P(r) is ready before the block is read from the bit banks.

Output order
~~~~~~~~~~~~

Output cell k goes to lane k mod ``LANES`` in group k div ``LANES``. Each lane's copy of the
cell buffer holds its own output slots, so a lane reads its copy strictly in order.

Memories
--------

Bit banks
~~~~~~~~~

The eight bit banks are RM_IHPSG13_2P_256x32_c2_bm_bist macros (256 words of 32 bits, port A
writes, port B reads). A bank holds two block slots, and slot s uses words s x 128 to
s x 128 + 127. Column c of a QAM block goes to bank c mod 8, and each column starts on a word
boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Modulation and rate
     - Layout in a slot
     - Words used in a bank
   * - 16-QAM, 256-QAM
     - 8 columns of 2025 rows, one in each bank
     - 2025 / 32, rounded up to 64
   * - 64-QAM
     - 12 columns of 1350 rows, with columns c and c+8 sharing bank c for c = 0 to 3
     - 2 x 43 = 86 in banks 0 to 3, 43 in banks 4 to 7
   * - QPSK at 1/3, 2/5
     - the stream in order
     - 16200 / 256, rounded up to 64
   * - QPSK at other rates
     - the information bits in order, then Qldpc parity columns of 360 rows, read row by row
     - ceil(Kldpc / 32) + 12 Qldpc words in all, at most 525 (rate 1/2)

Each parity column holds 360 bits in 12 words. At rate 1/2 the slot holds 225 words of
information and 25 x 12 = 300 words of parity, which is 525 of its 1024 words. Spread over the
eight banks that is about 66 words a bank, so every layout fits the 128 words of a slot. At
64-QAM, banks 0 to 3 serve two columns each, so each of them is read twice per group of 32
rows.

Cell banks
~~~~~~~~~~

The eight cell banks are RM_IHPSG13_1P_256x64_c2_bm_bist macros (256 words of 64 bits, one
port). Bank b = copy x 4 + half x 2 + parity holds the even or odd rows of one half of one
lane's copy.

A pair is w = 2m bits wide (4, 8, 12 or 16). Output cell k goes to copy k mod ``LANES`` at
position p = k div ``LANES``, at bit address p x w of the block's cell slot in that copy. Rows
of 64 bits alternate between the even and the odd bank, so row = (p x w) div 64 and
parity = row mod 2. Only a 64-QAM pair (w = 12) can cross a row. It is then written to both
banks of its copy.

At ``LANES`` = 2 a copy's share of a block is 16200 bits in every modulation (4050 x 4,
2025 x 8 and 1350 x 12 bits), and at most 1013 x 16 = 16208 bits at 256-QAM. That is 254 rows,
or 127 words of each of the two banks of a half. Each bank therefore holds two blocks, and the
buffer has four cell slots. Slot s lies in half s mod 2 at words (s div 2) x 128 to
(s div 2) x 128 + 126, so the bank word of a row is (s div 2) x 128 + row div 2. Word 127 of
each range stays unused.

.. list-table::
   :header-rows: 1

   * - Cell slot
     - Half
     - Bank words
   * - 0
     - 0
     - 0 to 126
   * - 1
     - 1
     - 0 to 126
   * - 2
     - 0
     - 128 to 254
   * - 3
     - 1
     - 128 to 254

Blocks take the cell slots in turn (0, 1, 2, 3, 0 and so on). Consecutive blocks thus always
lie in different halves, and block k shares its banks only with blocks k-2 and k+2. The slot's
low bit selects the half rather than the word range for that reason. With the other order,
every second block would be written against the reads of the block before it, and at 256-QAM
the writer needs 810 of those 1013 read clocks.

The map needs a copy's share of a block to fit in 128 words of a bank, which holds only at
``LANES`` = 2. At ``LANES`` = 1 a block takes 32400 bits, that is 507 rows or 254 words of each
bank of a half, so the buffer keeps two cell slots, slot s in half s at words 0 to 253. This is
the double buffer of the earlier design, and the same RTL builds it: the slot count follows
``LANES``, and the slot's high bit, which picks the word range, stays 0. The writer can then
run only one block ahead, so a change to a lower modulation waits as it did before, and the
mixed-traffic goal is met only at ``LANES`` = 2. The requirements accept ``LANES`` from 1 to 2,
and this is the one function that differs between the two.

Cell slots
~~~~~~~~~~

The block control keeps one busy flag per cell slot and two pointers, ``cell_write_pointer``
for the next launch and ``cell_retire_pointer`` for the block whose last group is taken next.
A busy slot is written by the pair writer, then waits in the lanes' slot queues and is read by
the lanes. The control sees none of these steps and tracks only busy or free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Effect
   * - launch
     - The slot at ``cell_write_pointer`` becomes busy and goes to the pair writer as
       ``wr_cell_slot``. The pointer steps to the next slot.
   * - push, at ``wr_done`` but no sooner than 810 clocks after the launch
     - The control pushes the slot to both lanes' slot queues and appends the block to its
       output queue.
   * - request for a block's last group taken
     - The slot at ``cell_retire_pointer`` becomes free, and the pointer steps.
   * - core reset, end of BIST
     - Every slot is free and both pointers are at slot 0.

The control launches the next block when its bit slot is complete and checked, its shift is
ready, the slot at ``cell_write_pointer`` is free, the row reader has finished the previous
block, and the previous block has been pushed. A request takes a block's last group when ``fb_req`` is high
with the control's registered last-group flag (``ready_flags.eob``) in the same clock. The
``fb_eob`` output follows six clocks later, too late to free the slot early. By then every lane has popped
every pair of the block, so no read of it is left. Because a slot is freed only when its last
group is taken, at most four blocks are pushed and not yet taken. The control's output queue
and each lane's slot queue therefore need four entries, and the lanes' ``half_done`` is no
longer needed to free a slot.

The writer runs ahead whenever the next slot is free. It may then write block k+2 while the
lanes read block k in the same half, in the other word range. It never writes a slot in the
written or reading state, because the control launches only into a free slot. The first read
of a slot reaches its bank at least four clocks after the slot's last write, because
``wr_done`` follows the last port write, the push follows ``wr_done``, and the lane's read then
passes its own request register.

.. list-table:: Hand-over between the units
   :header-rows: 1
   :widths: 28 24 48

   * - Signals
     - From and to
     - Meaning
   * - ``wr_start``, ``wr_cell_slot[1:0]``, ``wr_desc``
     - control to pair writer
     - write the next block into this slot
   * - ``wr_done``
     - pair writer to control
     - every pair of the block, cell 0's included, has left the writer's ports
   * - ``out_push``, ``out_cell_slot[1:0]``, ``out_modulation``, ``out_rotation``
     - control to both lanes
     - append the written slot to the lane's slot queue. Each lane derives its cell count
       from the modulation.
   * - ``read_req[3:0]`` of lane n
     - lane n to its four banks and to the writer's ports of copy n
     - read request of each bank in this clock, bank half x 2 + parity
   * - ``fb_req`` with ``ready_flags.eob``
     - frame builder to control
     - free the slot at ``cell_retire_pointer``

Bank ports
~~~~~~~~~~

Each cell bank has one port, shared by its lane's reads and the writer's writes. The read
always gets the port, and a write that meets a read waits.

A lane reads its slot in order, one 64-bit row at a time, and keeps the last even and the last
odd row that it read in two hold registers. It reads a bank only for the first pair of a slot
and for a pair whose last bit lies in a row not yet read, which is row + 1 for a 64-QAM pair
that crosses into the next row and the pair's own row otherwise. The pick stage takes each row
from the read data when its pair caused the read and from the hold register otherwise, so a
crossing pair gets its lower row from the hold and its upper row from the bank. The issue,
request and pick stages still advance once per pair in the same clocks, and only the bank
enable is left off for the pairs served from the hold. A row is entered either by a pair at
offset 0 or by a 64-QAM pair that crosses into it, so those are the pairs that read. The first
pair of a slot is at offset 0 and always reads, so no held row is used across a slot change.

.. list-table:: Lane reads
   :header-rows: 1

   * - Modulation
     - Pairs per row
     - Bank reads per lane clock
     - Rows read per block
   * - QPSK
     - 16
     - 1/16
     - 254
   * - 16-QAM
     - 8
     - 1/8
     - 254
   * - 64-QAM
     - 5.33
     - 3/16
     - 254
   * - 256-QAM
     - 4
     - 1/4
     - 254 (253 on lane 1)

Reading each row once cuts the cell-bank reads to a quarter at 256-QAM and to a sixteenth at
QPSK. The power and drop figures of the sustained 256-QAM workload must therefore be measured
again once the RTL has changed.

In every clock the wrapper of a bank receives the lane's read request for that bank and the
writer's port request, each from its own register. It merges the two ahead of its input
register, with the read first:

* the address is ``read_addr`` when ``read_req`` is high and ``write_addr`` otherwise,
* WEN is ``write_req`` and not ``read_req``, and REN is ``read_req``,
* MEN is ``read_req`` or ``write_req``, held low by the collar around BIST_EN edges,
* DIN and BM come from the writer unchanged.

Every pin is then driven by a flop beside the bank with no logic between, and WEN and REN are
never high together, which the macro would take as a write-through.

The writer sees the same two requests in the same clock and needs no signal back from the
wrapper. Its port for copy n and parity e writes slot s into bank n x 4 + (s mod 2) x 2 + e, so
the port is held when its request and lane n's request for that bank are both high. The port's
slot bit picks which of the copy's two banks of parity e that is. In a held clock the port
register takes nothing, neither the head of its queue nor a half of cell 0's pair, and the
queue does not pop. A half of cell 0's pair counts as written (``zero_low_written``,
``zero_high_written``) only in a clock in which its port register takes it, so no hold can mark
a half written that never reached its port. The held entry reaches the wrapper again in the
next clock with the same word, data and mask. The lane never reads one bank in two consecutive
clocks, because its reads of a bank are two rows, at least eight pairs, apart, and consecutive
slots lie in different halves. A port is therefore held for at most one clock at a time, and
no write is lost or done twice.

The hold enables the port register, stops the queue's pop and, through ``queue_count_next``,
feeds the ``dispatch_ok`` flop in the centre. That path starts at the lane's request register
in the east column and crosses the channel to the centre, like the path from the port register
to the bank's DIN and BM pins on which run r10 missed setup by 1.77 ns. It has one clock and
no timing exception. Its logic is the hold gate, the pop and the count adder of the queue and
the room compare, and its wire runs about 1 mm from the lane's channel to the centre (estimate
from the floorplan). Its slack at placement has not been measured yet.

A held port stops its queue, and a full queue stalls the writer's dispatch as a bank collision
does. The two lanes stand at the same position of their slots, so they read their rows in the
same clocks, and a row read takes one port clock from one bank of each copy at once. Lane 1 has
no cell in the last group of a 256-QAM block. During the last nine groups of such a block it
issues the next block's first pairs one clock before lane 0, and it falls back into step when
lane 0's last group is taken. Each held clock delays its queue by one clock, and the dispatch
waits on the fullest queue, so a held clock delays the writer's block by at most one clock.
Read priority thus costs the writer at most one clock per row that the lanes read in the half
being written, that is 254 clocks per block read and one more at each change from 256-QAM
while lane 1 is ahead. It arises only while the writer writes block k+2 during the read of
block k, when block k+1 is already complete. The write of the block that the lanes need next
is never held, because it lies in the other half.

SRAM timing
~~~~~~~~~~~

The kit gives 5.2 ns from clock to DOUT at the slow corner (1.9 ns fast), and 1.05 ns hold on
DIN and BM at the slow corner (0.41 ns fast). Every SRAM input that is not tied is driven by a
flop in its wrapper beside the pins, and every DOUT bit is registered there, with no logic
between the flop and the pin. Any merge or gate sits ahead of the flop, so the path across the core ends at a flop
in the bank's channel. A flop may drive several pins of one macro. The SRAM clock pins are
placed up to 0.3 ns ahead of the flops around them.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Pins
     - Register
     - Ahead of the register
   * - Cell bank A_ADDR, A_DIN, A_BM, A_WEN, A_REN
     - ``sram_1p_256x64``, A_BM from 16 flops, one per nibble
     - the merge of the pair writer's side (``write_req``) and the lane's side (``read_req``),
       the read first (Bank ports)
   * - Bit bank A_ADDR, A_DIN, A_BM, A_WEN and B_ADDR, B_REN
     - ``sram_2p_256x32``, A_BM from 8 flops, one per mask run
     - the shared buses of ``twist_writer`` and ``row_reader``, one register per bank
   * - A_MEN, B_MEN
     - ``bist_collar``
     - the request, held low around BIST_EN edges, with the static ``scan_mode`` gate behind
       the flop
   * - BIST_EN, BIST_MEN, BIST_WEN, BIST_REN, BIST_ADDR, BIST_DIN
     - ``bist_collar``
     - the broadcast test command, one register per bank, with the static ``scan_mode`` gate
       behind the BIST_MEN flop
   * - DOUT
     - the wrapper's output register
     - none

The input register delays every access of a bank by one clock, the writes and the reads
alike. Each bank therefore sees its accesses in the order and spacing in which the writers and
readers issue them. The hand-over at slot ends and a 64-QAM pair written to both banks of its
copy keep their order. A read word reaches its reader four
clocks after the read is issued, one more than without the register, and the readers carry
their read tags one clock further.

The read path has 7.142 + 0.3 - 5.2 - 0.2 = 2.04 ns for the wire and the flop's setup (0.2 ns
is the setup uncertainty). On the write side the early SRAM clock takes 0.3 ns off the hold
requirement, so the input flop needs 1.05 - 0.3 + 0.05 = 0.8 ns from its clock to the DIN and
BM pins at the slow corner, and 0.41 - 0.3 + 0.05 = 0.16 ns at the fast corner. The flow meets
that with hold buffers on the short net from the flop beside the pin, which leaves the path
across the core untouched. A_DLY and B_DLY are tied to 1.

Throughput
----------

The block delivers one cell per lane per clock in every modulation when blocks of one modulation
follow each other, and at ``LANES`` = 2 also when 256-QAM and QPSK blocks alternate. Read clocks per block are
Ncells / ``LANES``.

The 16-bit input is the limit only at 256-QAM. A block takes 1013 beats, and at 256-QAM it
gives 2025 cells, which the two lanes carry in 1012.5 clocks. The cap is therefore
1012.5 / 1013 = 999.5 cells per lane per 1000 clocks. The bench measures it as
``cell_rate_permille``, and the goal is at least 995.

Block k+1 must be written while block k is read. It lies in the other half, so its writes
never wait for a read. The label and pair path runs at 1.25 x ``LANES`` = 2.5 pairs a clock or
more, which leaves 20% of each read time for bank collisions in the write queues and for the
hand-over at block ends. When the writer is faster than the reads, as in QPSK, 16-QAM and
64-QAM traffic, it goes on into block k+2, and the stalls of read priority fall only on that
block.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Ncells
     - Read clocks
     - Write clocks at 2.5 a clock
     - Input clocks
   * - QPSK
     - 8100
     - 4050
     - 3240
     - 1013
   * - 16-QAM
     - 4050
     - 2025
     - 1620
     - 1013
   * - 64-QAM
     - 2700
     - 1350
     - 1080
     - 1013
   * - 256-QAM
     - 2025
     - 1013
     - 810
     - 1013

The address generator steps at least 2 x ``LANES`` = 4 candidates a clock. At 64-QAM only 2700
of the 4096 candidates are valid, which gives 4 x 2700 / 4096 = 2.64 valid addresses a clock on
average. That is above the 2.5 the writer needs. The other modulations give 3.96.

Cell 0's pair needs the block's last label. A register holds the first label until the last one
arrives, so pair 0 is written at the end of the block without a lost clock.

The bit banks keep their two slots. The input takes 1013 clocks a block, which is no more than
any block's read time, so on average the input never holds the output back. The writer needs
the bits of block k+1 only when it has finished block k. They take the bit slot of block k-1,
so they arrive within 1013 clocks of block k-1 leaving the row reader. A third bit slot would
let the input run further ahead but would not shorten the writer's loop.

At 256-QAM the input and the lanes both take 1013 clocks a block, so the lanes can never make up
for a block that reaches them late. The write time of a 256-QAM block depends on its P(r), and
if each block were pushed at its ``wr_done``, every block written more slowly than all the
blocks before it would make the lanes wait the difference. The control therefore pushes a block
at ``wr_done`` but no sooner than 810 clocks after its launch, the 256-QAM write time at 2.5
pairs a clock (``PUSH_HOLD``). A 256-QAM write that meets no read takes 669 to 762 clocks over
every r from 0 to 1022, at every code rate and rotation (``make write-time``). In sustained
256-QAM the launches follow the input 1013 clocks apart, each block is pushed exactly 810
clocks after its launch, and its first group follows the last group of the block before
without a wait. The writes of the other modulations take longer than 810 clocks, so the hold
binds only on 256-QAM blocks. It delays the first block after an idle input by at most 141
clocks, and because the path stays busy until the push, it can hold the next launch as long.

Mixed modulations
~~~~~~~~~~~~~~~~~

Take 256-QAM blocks A and QPSK blocks B alternating at ``LANES`` = 2. The A blocks fall into
half 0 (cell slots 0 and 2) and the B blocks into half 1 (slots 1 and 3). In steady state the
lanes read A(n) for 1013 clocks and B(n) for 4050 clocks, 5063 clocks for 10125 cells.

Block B(n+1) takes the slot of B(n-1), which is freed when the last group of B(n-1) is taken,
as A(n) starts. It must be complete when the lanes finish A(n+1). Its window is thus the reads
of A(n), B(n) and A(n+1), that is 1013 + 4050 + 1013 = 6076 clocks. Only the reads of B(n) fall
into half 1, 254 rows on each copy. The 8100 pair writes of B(n+1), about 2025 a bank, meet the
following budget of the four banks of half 1.

.. list-table:: Bank cycles of half 1 for one QPSK block
   :header-rows: 1

   * - Span
     - Clocks
     - Bank cycles
     - Taken by reads
     - Free
   * - Window, A(n) to A(n+1)
     - 6076
     - 24304
     - 508
     - 23796
   * - Read of B(n) alone
     - 4050
     - 16200
     - 508
     - 15692
   * - Read of B(n), one read per pair
     - 4050
     - 16200
     - 8100
     - 8100

The last row shows why a lane reads each row once. With one bank read per pair, the reads of
B(n) would leave exactly the 8100 cycles that B(n+1) needs during that read, and the write
queues could absorb no collision.

The writer takes 810 clocks for A and 3240 for B at the specified 2.5 pairs a clock. Read
priority adds at most 254 clocks to each, and only while the writer is two blocks ahead. The
bits of B(n+1) arrive about 1013 clocks after B(n) leaves the row reader, and the writer spends
up to 810 + 254 = 1064 clocks on A(n+1) in that time. One pair of blocks therefore takes the
writer at most 1064 + 3240 + 254 = 4558 clocks against the lanes' 5063. The push hold holds
the path only after an A write shorter than 810 clocks, so it does not raise this bound. The writer gains at
least 505 clocks on every pair until a busy slot holds it, and from then on every block is
complete before the lanes reach it. On the two-slot RTL the block-out cycles of run ``mixed``
give about 2960 clocks for writing a QPSK block (2.74 pairs a clock), so the real margin is
larger.

Only the first QPSK block (block 1) waits, because nothing is ahead of it. It waits 2123
clocks in run ``mixed``. Block 3 is the first one written ahead. Its bits arrive
once block 1 has been written, and at 2.5 pairs a clock with every stall counted it is complete
about 500 clocks before the lanes finish block 2 (estimate). The bench's window starts at
block 2.

With no wait, a pair of blocks takes 5063 clocks, and the rate is 10125 / (2 x 5063) = 999.9
cells per lane per 1000 clocks, which the bench rounds down to 999. Block changes should cost
as little as in runs of one modulation, where run ``modes`` reads 1000 at QPSK and 999 at
256-QAM. Over the window of eight blocks (20252 clocks) the goal of 995 leaves about 100 clocks
for such losses.

The bench's run ``mixed`` on the four-slot RTL reads ``mixed_rate_permille`` 999, against 723 on
the two-slot RTL with the same twelve blocks. Block 1 waits 2123 clocks. From block 2
on, each block's first group follows the last group of the block before without a wait, so the
window from block 2 to block 10 takes exactly 4 x 5063 = 20252 clocks.

The writer still needs read time ahead of a block to get ahead. A QPSK block that follows a
run of 256-QAM blocks waits as long as block 1, because the input holds the writer to one block
ahead during the 256-QAM run. The run-ahead makes no block later than the two-slot scheme would,
apart from the few clocks between a block's last read and the request of its last group, because
its stalls fall only on work that the two-slot writer could not yet have started.

Request latency
~~~~~~~~~~~~~~~

Cells appear exactly 6 clocks after the request that takes them. One clock is the pop from the
lane's prefetch queue and five are the mapper's pipeline. The frame builder allows 9 clocks, so
3 clocks are left.

The prefetch queue keeps the cell bank reads out of this latency. A lane issues a read while its
queue has a free place, and the pair is in the queue six clocks later, after the lane's read
register, the bank's input register, the macro, the DOUT register and the pick register. A place
returns eight clocks after its read at the earliest, so the queue's nine places sustain one pair
a clock.

Slot changes leave the latency and ``fb_avail`` as they are. Reads have priority, so a lane
issues its reads in the same clocks as with no writer, and its prefetch queue and
``lane_count``, from which ``fb_avail`` is formed, follow only the requests. At a slot change
the lane issues the new slot's first pair in the clock after the old slot's last pair, as at a
change of halves before, and that pair always reads its bank. ``fb_avail`` therefore stays high
across the change when the next block is written, and the rules of the interface specification
hold unchanged.

Clocks and modes
----------------

The core clock ``clk`` runs at 140 MHz (7.142 ns in the SDC). ``pclk`` runs the APB domain at
50 MHz, asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``
     - APB domain clock
   * - func
     - 0
     - 0
     - 140 MHz
     - ``pclk``
   * - shift
     - 1
     - 1
     - 50 MHz tester clock (20 ns)
     - group-3 test gate
   * - capture
     - 1
     - 0
     - 50 MHz tester clock (20 ns)
     - group-3 test gate

Every mode's SDC defines exactly the clocks ``clk`` and ``pclk`` on their ports and no
generated clock. The group gates, the functional gates and the test clock mux are ordinary
cells that the timer propagates through. Capture is a stuck-at capture with the tester's clock,
because the block has no at-speed clock controller.

Clock gates and staggered shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_stagger`` holds a two-bit phase counter on the free ``clk`` and four group gates. Group
gate g is enabled by ``!scan_en | (phase == g)``. In shift, each group is therefore clocked on
every fourth edge in turn and no two groups shift together. In capture and in function all
groups are clocked together. The phase counter's two flops are plain flops outside the chains.

Every register bank takes one of the four group clocks through a group parameter in the top.
The groups are spatially compact (west banks and writer, row reader and demultiplexer, pair
writer with address generator and lane 0, lane 1 with APB, BIST and control). The parameters
are set from the flop counts of synthesis, so that each group holds 25% of the flops within 5%. The two hold registers of each lane added 256 flops to group 2, so lane 1's cell
bank 2 moved to group 3 and bit bank 5 to group 0. Synthesis of the four-slot RTL then counts
2188, 2056, 2123 and 2097 flops in groups 0 to 3, within 3.4% of a quarter. Without the
registers that synthesis had merged or dropped, synthesis of commit 2360be0 counts 2074, 2027,
2024 and 2055 flops, within 1.4% of a quarter.
Each group has four chains, stitched by location within the group, and no chain ends on the
first stage of a synchroniser.

In scan mode, ``clock_mux`` clocks the APB domain from a fifth gate in group 3, placed beside the
APB logic. The mux and the APB subtree then stay within the insertion and skew limits. Behind
the group-3 gate at the centre, the path would be 2.7 + 0.3 + 0.24 = 3.24 ns, over the 3.0 ns
limit.

Functional clock gating is inferred in synthesis with sg13g2_slgcp_1, whose test pin the scan
script connects to ``scan_en``. Ahead of the clock tree, the flow splits every inferred gate into
clones at the clusters of its flops (``flow/gate_clusters.tcl``). A cluster holds at most 8
flops within a 150 um half-perimeter, and each clone drives its own flops. A clone whose load
would pass 25 fF drives them through an sg13g2_buf_8 beside it, because sg13g2_slgcp_1 reaches
the 150 ps clock-pin slew limit at about 34 fF at the typical corner. The tree builder does not
build below the clones. Every functional gate therefore sits at the leaf level of its group's
tree, instead of heading a subtree of its own two or three levels deep.

Clock budget
~~~~~~~~~~~~

``clk`` enters at the southwest corner and reaches the four group gates at the centre of the
flop mass through the tree builder's root buffers. Below each group gate the tree builder builds
an H-tree of sg13g2_buf_16 over the group's flops, gate clones and SRAM clock pins, and pads
its shorter branches with buffers against the latest one. Then ``flow/clock_balance.tcl``
measures every leaf stage on placement wires at the slow corner. A leaf stage whose sinks arrive
more than 0.15 ns after the median, and whose driver stands over 500 um away, moves to a stage
of the same gate branch within 400 um that brings it nearer the median. A leaf stage more than
0.15 ns ahead of the median is padded with sg13g2_buf_16 stages of about 0.1 ns.

The extracted tree spreads further than the placement estimate (run r26: 2.279 to 3.090 ns at
the slow corner, where the estimate had read 0.53 ns of skew), so the ECO stage balances it again
on the routed database's extraction before any timing repair (``flow/clock_eco.tcl``). It
measures in scan mode, where the APB registers take ``clk`` through the test clock mux, and
against the median sink arrival at the slow corner it

- removes single-load buffers above a gate of the scan stagger whose sinks' median stands more
  than 0.1 ns after the median (group 1 stood 0.2 ns late behind two of the tree builder's
  delay buffers) or whose latest sink ends after the window (the APB gate in run r27),
- pads every leaf group that starts more than 0.20 ns before the median with the 0.1 ns
  buffers, and with an SRAM group the registers that take that SRAM's read data by the same
  number, because a bit bank's read path takes about 6.4 ns of the period at the slow corner,
- pulls every leaf group that ends more than 0.28 ns after the median towards 0.10 ns after it,
  by removing single-load buffers above it or by moving its gate clone or leaf buffer to another
  stage of the same gate branch within 500 um. A move counts the load it adds to the stage it
  joins (about 0.6 ps a femtofarad at the slow corner) and is made only where that stage's own
  sinks stay inside the window.

The changed clock nets are routed together with the antenna repair, and the timing repair then
works on that route's extraction.

An SRAM group can stay early, because its pads are limited by its read registers. After the
repair, ``flow/clock_trim.tcl`` therefore pads on its own every ``clk`` pin that stands more
than 0.55 ns before the latest sink on the repaired route's extraction, and repairs hold only
where those pads break it. The 0.05 ns left under the limit covers the difference between the
ECO stage's extraction and sign-off's corner parasitics (0.030 ns on run r32's earliest pin).

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
   * - Pin to the group gates
     - 1.0
   * - Group gate
     - 0.5
   * - H-tree below the group gate, with its padding
     - 1.0
   * - Leaf gate clone or leaf buffer
     - 0.3
   * - Total against the 3.0 ns limit
     - 2.8

Skew is counted over every flop and SRAM clock pin in every mode and must stay within 0.6 ns.
The figures of each layout are in the runs record.

Port timing
~~~~~~~~~~~

The functional port delays are written against the mean register arrival of their clock
(``at_mean_arrival``), so that the insertion delay does not take the port budgets. The frame
builder's tree is matched to this block's, which makes this the right reference. For example,
``enc_tready`` with its 3.6 ns output delay leaves 7.142 - 3.6 - 0.2 = 3.3 ns for its flop and
the wire to the pin.

The tester times its pins from the clock that it drives onto ``clk``. The shift and capture
constraints therefore time ``scan_*``, ``rst_n`` and ``presetn`` against the ``clk`` pin, with
no arrival offset. Their minimum delay of 0 ns then meets a register clock that arrives up to
the tree's insertion later, so every path from these pins needs about that much delay for hold
and removal. In scan mode the reset bypass carries ``rst_n`` to every register's reset pin, and
the reset synchronisers' own flops and the APB registers are the nearest to the pin. The flow
repairs this hold after the clock tree in a session for each scan mode, on that mode's own
constraints (flow/scan_hold.tcl), since the functional constraints hold ``scan_mode`` low and
leave the bypass untimed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input and output delay (ns)
     - Reference
   * - ``enc_*``
     - ``clk``
     - all
     - 3.6
     - mean register arrival
   * - ``fb_*``
     - ``clk``
     - all
     - 2.9
     - mean register arrival
   * - ``apb_*``
     - ``pclk``
     - all
     - 9.0
     - mean register arrival
   * - ``scan_*``, ``rst_n``, ``presetn``
     - ``clk``
     - shift, capture
     - 8.0
     - ``clk`` pin
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - func
     - 1.0
     - mean register arrival

In function ``scan_en`` is held at 0, so every scan flop takes D and ``scan_in`` sets no
state. The kit's Liberty checks SCD setup whatever SCE holds, so the functional constraints cut
setup, but not hold, from ``scan_in`` to the scan data pins, and ``make scan-func-sim`` shows on
the netlist that random ``scan_in`` in function changes no scan flop and that every SCE comes
from ``scan_en`` through buffers and delay cells only.

Minimum delays are 0 ns. Setup uncertainty is 0.2 ns and hold uncertainty 50 ps. Every
crossing between ``pclk`` and ``clk`` is a toggle handshake through ``sync_2ff`` with its data
held stable. The toggles and reset flags into the synchronisers' first stages and the held
response word are bounded by ``set_max_delay 7.0 -ignore_clock_latency`` with
``set_false_path -hold``, so they settle within one ``clk`` period. The held request word is
launched with its toggle and read only on ``request_event``, at the third ``clk`` edge after
the synchroniser's first stage takes the toggle, so it has three core periods; its bound is
14.0 ns, two periods less margin.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asserted
asynchronously and released through ``reset_sync`` in its own domain, with two flops.

Reset release in the core
~~~~~~~~~~~~~~~~~~~~~~~~~

The core synchroniser does not drive the core's registers itself. Its output clears one
registered copy of its last stage for each region of the core, and the registers of a region
take their reset from that copy alone. Each copy is clocked by its region's group clock, so
the release of a region is timed within one clock period from a flop beside it, and no reset
net spans the core. Because the copies are cleared by the synchroniser's output and not by
``rst_n``, the reset port still reaches only the synchroniser's two stages, and every copy
asserts with them.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Region
     - Registers
     - Copy clocked by
   * - writer
     - ``twist_writer``
     - ``GROUP_TWIST_WRITER``
   * - reader
     - ``row_reader``
     - ``GROUP_ROW_READER``
   * - demultiplexer
     - ``bit_demux``
     - ``GROUP_BIT_DEMUX``
   * - pair writer
     - ``pair_writer`` with ``cell_addr_gen`` and the copy queues
     - ``GROUP_PAIR_WRITER``
   * - control
     - ``block_ctrl``
     - ``GROUP_BLOCK_CTRL``
   * - registers
     - the ``clk`` side of ``apb_regs``, with its handshake end and its synchronisers
     - ``GROUP_REGISTERS``
   * - mode table
     - the mode table of ``apb_regs``
     - ``GROUP_MODE_TABLE``
   * - memory test
     - ``mbist_ctrl``
     - ``GROUP_MBIST``
   * - lane n, one per lane
     - the lane's ``lane_reader`` and ``rotation_mapper`` and its four cell-bank wrappers
     - ``GROUP_LANE_READER[n]``
   * - bit bank b, one per bank
     - the wrapper of bit bank b
     - ``GROUP_BIT_BANK[b]``

The synchroniser's own output clears the copies and the phase counter of ``scan_stagger``,
and it is the source of the APB side's in-reset flag. Every region leaves reset at the same
edge. The table counts ``clk`` edges from the first one at which the synchroniser's first
stage takes the release. That is the first edge after ``rst_n`` rises, or the second when
the first stage resolves late.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Change
   * - 1
     - The first stage rises.
   * - 2
     - The second stage rises. The phase counter and the copies are no longer held.
   * - 3
     - Every copy rises, and no core register is held any longer.
   * - 4
     - The core registers act for the first time.

The APB side's in-reset flag passes two ``pclk`` stages after edge 2, so it can fall no
earlier than 20 ns after edge 2. The core registers are then out of reset for at least
20 - 7.142 = 12.9 ns, and an access that the flag lets through finds them running.

The APB domain has no copies. Its synchroniser's output drives the APB registers directly,
and they act from the third ``pclk`` edge after ``presetn`` rises.

In scan mode every internal reset, each copy's output included, follows ``rst_n`` directly
through a bypass, so the whole block leaves reset at the first edge after ``rst_n`` rises.

Registers with a reset
~~~~~~~~~~~~~~~~~~~~~~

In ``block_ctrl``, ``bit_demux``, ``cell_addr_gen``, ``rotation_mapper`` and ``apb_regs``,
only registers whose function needs a defined start have an asynchronous reset. These are
state machines, valid flags, counters and pointers, each end of the APB handshake with its
synchronisers, the register file and the mode table, and every register that drives an output
port. A register that carries data behind a valid flag has no reset, because it is written
before the flag that qualifies it rises. Examples are the header fields and the shift engine's
operands in the block control, the block descriptions of the slots and of the output queue,
the label group of the demultiplexer, the permutation register of the address generator and
the mode table's read port. The other units still reset their data registers.

Note that every flop of the kit has a reset pin. A flop without a reset has its pin tied high
through a tie cell, so dropping a reset saves no flop area. It takes the flop off its region's
reset net instead.

Registers and synthesis
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps every register of the RTL under its own name, so that the netlist can be
compared with the RTL register by register. No two registers on one clock and reset have the
same next state, every register bit is read, and only the twist bit below is constant. A value
that two places need is held once, and a value that follows from other registers is derived
behind them. The state machines of ``twist_writer``, ``block_ctrl`` and ``mbist_ctrl`` keep
their binary codes (``fsm_encoding`` of none), so the netlist holds the RTL's state bits.

.. list-table:: Registers held in a reduced form
   :header-rows: 1
   :widths: 30 36 34

   * - Register
     - Held as
     - Because
   * - cell bank mask (``sram_1p_256x64``)
     - 16 flops, one per nibble, each driving its nibble's four BM pins
     - every pair covers whole nibbles at a nibble offset
   * - bit bank mask (``twist_writer`` and ``sram_2p_256x32``)
     - 8 flops, one per run of equal bits (bits 0, 1, 2, 3 to 5, 6, 7 to 19, 20 and 21 to 31)
     - a write mask is all ones below a column twist or the word end, and the twists are 0 to
       3, 6, 7, 20 and 21
   * - pair writer's dispatched entries and cell 0's pair
     - the pair and offset once, the word of each half, the bank as copy and row parity
     - the two halves of a pair differ only in the word and the upper flag
   * - address generator's candidates
     - bits 0 to 9 in one 15-bit stream, with a copy of stream bits 2 to 10 that is cleared in
       the first step, bits 10 and 11 once per candidate, and bit 12 decoded from the
       modulation
     - each value of the register is the one before it shifted by one bit, and only bits 10
       to 12 depend on the modulation
   * - address generator's ranks
     - candidates 3 to 5 in 2 or 3 bits, candidate 2 counted from the keep flags
     - an odd candidate carries the top bit and is kept only when the even one before it is
   * - launch description and start (``block_ctrl``)
     - one register for the reader and the writer
     - both take the block at its launch
   * - ``fb_avail``
     - lane 0's pop flag in ``ready_flags``
     - lane 0 has a cell in every group
   * - a lane's cells per block
     - derived from the slot's modulation
     - they follow from the modulation and the lane
   * - mapper sums and sine terms
     - the sums from the rounding bit up, the sine terms in 12 bits
     - the lower sum bits never reach the output, and the largest sine term is 2808
   * - APB request, response and read words
     - 23, 26 and 27 bits, the fields only
     - no register has a field in the other bits

Some registers are copies by design, so that each drives only the pins or rows next to it.
Their processes carry ``keep``, which stops synthesis from merging them back into one flop.

.. list-table:: Copies kept by design
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Copies
   * - bit banks' input registers of the shared write and read buses
     - one per bit bank
   * - collar command and compare registers
     - one per macro
   * - ``row_reader`` flags ``prefetch_ready``, ``rows_empty`` and ``rows_last``
     - one per bit bank, for that bank's row selects

Bit 3 of the twist registers (``twist_now``, ``s1_twist``, ``s2_twist``, ``s1_c_first`` and
``held_wrap_limit``) is constant, because no twist of the table sets it, and synthesis ties it
off. The twist stays a 5-bit count, since removing one middle bit would need a packed code.

Handshakes
~~~~~~~~~~

Each end of a handshake is cleared asynchronously only by its own domain's reset. The other
domain's reset reaches it through a synchroniser and acts as a synchronous clear, which also
masks the end's event strobe. An asynchronous clear of the far end could otherwise make a
running domain see a false toggle. What each reset does alone, its minimum length and the
behaviour of the ports are specified in the interface specification.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all 16 macros at once through their BIST ports. It broadcasts
address, operation and data background to a collar (``bist_collar``) in each SRAM wrapper. The
collar registers the command beside the macro and drives the BIST pins from it, expands the
data, reduces the registered read word to all-zero and all-one flags and compares them a clock
later, keeping a sticky fail flag per macro. The 2P macros write on port A and read on port B.
The test makes 10 operations per address, so a run takes about 2600 ``clk`` cycles, or about
19 us (estimate).

BIST runs only on a drained datapath, with every bit slot and cell slot free. The macro allows
no access in the cycle on each side of a BIST_EN edge, so the functional MEN must be low there.
The collar registers the functional enables gated with the broadcast quiet flag, in the same
clock as the command. MEN is then low at the pins from the cycle before BIST_EN rises to the
cycle after it falls. In scan mode the collar gates MEN and BIST_MEN with ``scan_mode`` behind
their flops. After BIST every slot is marked free and every slot pointer returns to 0. The
request and status sequence is specified in the interface specification.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle, long side east-west, fixed in the flow settings
(``CORE_AREA`` and ``DIE_AREA``). It was sized at 53% starting utilisation on the synthesis of
the frozen RTL (run r10), as

    core area = (cell area with scan flops + macro area) / 0.53

The macros are 8 x 702.83 x 136.97 um plus 8 x 784.48 x 118.78 um, which is 1.516 mm2. The
cells took 0.546 mm2 and the scan flops 0.095 mm2 more, so the core needs
(0.546 + 0.095 + 1.516) / 0.53 = 4.068 mm2. On the site grid (0.48 um) and the rows (3.78 um)
that gives a core of 2551.68 x 1595.16 um at 1.600:1. With the 10.08 um and 11.34 um margins
the die is 2571.84 x 1617.84 um, or 4.161 mm2, the specification's largest outline.

Later changes must fit inside this outline. The registered bank inputs and the four cell
slots took the starting utilisation to 56.3% (floorplan report, commit 756c4fe). The floorplan
check holds it at 60% or less, which keeps room for the tree and the repairs (15 to 20% of the
cell area at this size).

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West column
     - The eight bit banks in four facing pairs. The lower bank of each pair is flipped (MX)
       so that both pin edges face a shared channel of about 90 um, which holds the two banks'
       port registers and BIST collars. The column is 703 um wide and its stack needs
       8 x 137 + 4 x 90 = 1456 um of the 1630 um height, which leaves about 170 um for the
       south strip and the halos.
   * - East column
     - The eight cell banks in four facing pairs. Each pair holds the banks of one parity in
       both halves of one lane's copy (banks 0 and 2, then banks 1 and 3), and a lane's two
       pairs use adjacent channels. A write port of the pair writer serves one parity in
       either half, and the lane picks each parity's word from either half, so a port's data
       and mask and a lane's read multiplexer each stay within one channel. With pairs by
       half, each port's 128 data and mask nets reached two channels and global routing
       overflowed along the column's west edge (run r15). The channels hold the banks' input
       and output registers and collars, and the write queues, the lane pick and the mapper
       sit at their mouths. The column is 785 um wide and its stack needs
       8 x 119 + 4 x 90 = 1310 um.
   * - Centre
     - About 2.60 - 0.70 - 0.78 = 1.1 mm wide. Row reader output registers, demultiplexer,
       pair writer, address generator and block control.
   * - South strip
     - APB registers, BIST sequencer, ``scan_stagger``, reset and clock logic, and the clock
       trunk.

The column heights and the centre's width rest on the estimated outline. The macros stay
unrotated, because their Metal4 supply pins run north-south and the Metal5 straps must cross
them. They have halos, and soft blockages keep the channel mouths free for the port logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - ``enc_*``, at the mouth of a middle channel of the west column
     - 36
   * - East
     - ``fb_*``, each lane's data at the mouths of its channels
     - 59
   * - South
     - ``clk`` at the southwest corner, ``rst_n`` beside it, then ``pclk``, ``presetn``,
       ``apb_*`` and ``scan_*``
     - 119
   * - North
     - supply pins only (TopMetal1 shapes at the ten taps)
     - 10

The clock pin sits at the corner next to the chip's clock generator. The encoder and the frame
builder sit on the west and east of the block, which sets the direction of the data flow.

Power
-----

Signals route on Metal1 to Metal5. The grid uses the following layers.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - followpins on the standard-cell rows
   * - Metal5
     - horizontal
     - straps over the whole core, macros included, crossing their Metal4 supply pins, at
       least 10% of the layer per rail
   * - TopMetal1
     - vertical
     - straps, about 40% of the layer per rail, and the block's supply pins as TopMetal1
       shapes at the north edge
   * - TopMetal2
     - (chip)
     - belongs to the chip, which feeds the block at five taps per rail on the north edge

The rails rise to TopMetal1 through a via stack at each crossing with a strap of their own
net. Each stack is four cuts wide and sits in the middle of the strap, so that Metal2 to Metal5
stay free for signals across the rest of the strap's width. A stack as wide as the strap closed
Metal2 and Metal4 over a third of the core's width at every rail.

The strap shares are estimates, sized from the first power estimate, and they are checked with
``analyze_power_grid`` at placement. The Metal5 share is counted against the routing tracks of
the channels. The sign-off configuration names the ten tap points as the power sources.

IR drop budget
~~~~~~~~~~~~~~

The limit is a static drop of 2% of 1.08 V per rail at 1.25 times the workload's power, at the
slow corner. That is 21.6 mV at 1.25 times the power. Static drop is linear in current, so the
limit at the workload's own power is 21.6 / 1.25 = 17.3 mV, or 1.6%. The same limit holds for
the sustained 256-QAM workload and for shift with random fill. The limit covers the block's own
grid from the ten taps down. The drop in the chip's TopMetal2 adds to it and belongs to the
chip's budget.

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Budget (mV)
   * - TopMetal1 vertical straps
     - 7
   * - Metal5 lateral straps
     - 6
   * - Metal1 rails and vias
     - 4
   * - Total against 17.3 mV
     - 17

The first estimate of the block's power is about 100 mW (estimate), mostly SRAM and clock. At
1.08 V that is about 93 mA per rail, or about 19 mA per tap (estimate). The flow's power
analysis replaces these figures with the workload's own.

Verification
------------

The specification and a Python reference model come before the RTL. The model follows the
clauses cited above and types in only the figures that its tests need. Its tests check the
first values of L0 and P for each modulation, the bit path for each modulation and rate class,
the integer rotation tables, and that the RTL table package is current. It writes the vectors
in ``tests/cases/``.

The self-checking testbench is written from this specification and the interface specification
by someone other than the RTL's author. It compares the outputs with the model's vectors or with
its own scoreboard and prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line. Its runs
together take less than 40 s. Sign-off takes at most 12 runs, so a run can name several tests
(``+test=bad_headers,one_beat_block,drop_count``), which then run in turn. A test that stops
such a run leaves the tests after it unrun, so ``make bench-lanes1`` runs each test alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``workload``
     - twelve 256-QAM blocks at rate 2/3 with requests every clock, printing
       ``cell_rate_permille`` and giving the activity for power
   * - ``modes``
     - every modulation at rates 1/3, 2/5, 1/2, 3/5 and 5/6, rotation on and off, then
       mode-table writes while a block is in flight
   * - ``mixed``
     - twelve blocks alternating 256-QAM and QPSK, printing ``mixed_rate_permille`` over blocks
       2 to 9 (goal at least 995)
   * - ``write_spread``
     - twelve 256-QAM blocks at full input rate whose cell shift changes from block to block,
       on one channel and then on four, each case with its rate over blocks 2 to 10 (at least
       995) and its longest wait from block 2 on (none at ``LANES`` = 2, at most 4 clocks at
       ``LANES`` = 1). It runs after ``mixed`` in one sign-off run.
   * - ``random``
     - ten blocks of random modulation, channel, code rate, rotation, N and T back to back,
       from the case of its ``+seed``, printing ``random_rate_permille``
   * - ``ti_boundary``
     - r and P(r) across TI-block boundaries (N = 6, T = 2 and N = 7, T = 3)
   * - ``bad_headers``
     - each header error and both length errors among good blocks
   * - ``one_beat_block``
     - blocks of one beat (length errors, and one header error) between good blocks, behind
       traffic and on an idle datapath, at 16-QAM, QPSK and 64-QAM, with the counters and
       ``STATUS[4:3]`` read back
   * - ``drop_count``
     - a good block, then eight short blocks of both channels whose header and length errors
       fall in one clock, BLOCKS_DROPPED read back as 8
   * - ``backpressure``
     - request gaps and ``fb_req`` while ``fb_avail`` is low, then a gap with no request that
       fills every slot, with mode-table writes and a BIST request in it
   * - ``reset_core``, ``reset_apb``
     - each reset alone in mid-traffic and in each cycle of a transfer between the clocks, at
       the minimum length, and an access in the first cycle after it ends
   * - ``reset_both``
     - both resets together from a random state
   * - ``bist``
     - BIST requested in mid-traffic, when idle and in capture mode, then traffic again
   * - ``bist_at_header``
     - a 256-QAM header 2 to 10 clocks after the setup phase of each BIST request, so that one
       is taken in the clock of the request. The block must come out before the BIST, or its
       header must wait until the BIST has ended.
   * - ``bist_status_end``
     - STATUS read back to back across the end of 35 BISTs (five ``pclk`` phases, seven read
       gaps), never busy and done together
   * - ``bist_results_clear``
     - a BIST request after a finished BIST, with the drain held by a block and after a BIST
       in capture mode; ``STATUS[2:1]`` and BIST_FAIL read 0 while ``STATUS[0]`` is 1
   * - ``shift``
     - shift with random fill, for the shift power, then blocks received and launched in
       capture mode

Every run checks each group against the model, and that it appears exactly 6 clocks after the
request that took it, with nothing on the ``fb_`` outputs in other cycles. The bench also
checks that ``fb_avail`` and the other ``clk``-domain outputs change only at a rising ``clk``
edge or when ``rst_n`` falls, and that ``fb_avail`` is never high while every group of the
blocks received so far has been taken. These checks hold across block boundaries and half
changes, and in the mixed and random runs across every change of modulation.

With no request the block takes one block into each of the four cell slots and one into each
bit-bank slot, and refuses the next header. Run ``backpressure`` waits until a header has been
refused for 6000 clocks, checks that exactly six blocks were taken and prints the count as
``gap_blocks_taken``. It then requests BIST while every slot is busy and resumes the requests.
No header may be taken until BIST has run behind the drain, and the mode-table writes made in
the gap must reach only the later headers.

In scan mode every SRAM enable is held low, so nothing that the datapath does in capture may
change a bank. Run ``shift`` sends eight copies of one block and inverts the data of those it
sends in capture mode. With no request it first fills every cell slot and one bit-bank slot in
function mode. It then receives one block in capture mode and launches it in function mode,
and for each cell slot it receives and launches one block in capture mode while the lanes hold the
block before, prefetched and not requested. Every block must still come out as the copy, so a
write that reaches a bit bank or a cell bank in scan mode fails the run.

For the same reason a BIST run in capture mode cannot read any macro. Run ``bist`` requests one
there and expects ``STATUS[2]`` set and BIST_FAIL at 0x0000_FFFF, all 16 macros failed. The
BIST that follows in function mode must pass and clear BIST_FAIL.

A rate figure counts the cells from the first group of one block to the first group of a later
block, so it spans whole blocks together with the wait in front of each. The first two blocks
are left out, because they meet empty buffers. In ``mixed`` the window runs from block 2 to the
first group of block 10. It holds four 256-QAM and four QPSK blocks (40500 cells), each QPSK
block with the wait that follows a 256-QAM block. Blocks 10 and 11 keep the stream busy until
the window has ended. Sign-off judges the figure against its goal as
``bench_mixed_rate_permille``. The run also prints ``mixed_wait_max_clocks``, the longest wait
of a block from block 2 on, counted from the last group of the block before. In ``random`` the
window runs from block 2 to the first group of the last block.

The random case is written by the model's vector generator from its seed, and the bench loads
the case ``random_N`` for ``+seed=N``. To try another seed, write its case with
``model/gen_vectors.py random_N`` and run the bench with that seed. The committed seed is 5147:
every modulation, five code rates and three steps to a lower modulation.

Sign-off's mutants check on commit dc2a5dc found 26 of the 30 mutants over all modules and 17
of the 20 in control logic caught, and on commit 2360be0 the same counts with the same seven
survivors. The survivors change nothing that the ports show.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why the ports cannot show it
   * - ``twist_writer`` ``s0_ok`` without reset
     - The register loads ``beat_ok`` on every clock, during the reset too, and is read only
       behind the reset end flags.
   * - ``row_reader`` ``!is_qam`` stuck at 1 in ``chunk_valid``
     - In a QAM block the reader takes no chunk from the rows, and its parity chunk count, which
       only QPSK blocks fill, is empty at every block end.
   * - ``reset_sync`` copy of bit bank 7 stuck at 1
     - The clock runs during the reset, so the wrapper's registers take their idle inputs on its
       first edge. Only a write already registered when ``rst_n`` falls still lands, in a slot
       that every later block writes before it is read. The stale BIST flag is cleared when the
       next BIST starts, and BIST_FAIL itself is reset.
   * - ``twist_writer`` ``take_start`` inverted
     - The next column's start segment never fills its word. The largest twist is 21, and the
       columns with twists 20, 20 and 21 start with 3, 10 and 1 bits of their beat, so the held
       start word is never loaded (the three uncovered branches at ``twist_writer.sv`` lines 536,
       628 and 633).
   * - ``mbist_ctrl`` ``state != STATE_EXIT_EDGE`` stuck at 0 in ``quiet``
     - BIST runs only on a drained datapath, so no functional enable is raised while the quiet
       flag is low.
   * - ``mbist_ctrl`` ``element == 3'd5`` stuck at 0 in ``op_read``
     - The last element writes instead of reading. The kit's macro models have no faults, so
       every earlier read passes either way, and in capture mode the first read already fails.
   * - ``mbist_ctrl`` ``drain_count`` not cleared at the last operation
     - A BIST after the first starts its drain from 7 and lasts one clock longer, which no
       specified behaviour fixes.

The project's own scripts cover what the sign-off command does not measure: scan shift through
every chain and memory BIST on the final netlist, a four-state reset simulation, skew, insertion
and clock-path slew at each corner and mode, utilisation, shift-group balance, request latency
and the IR drop of both workloads. ``make writer-test`` runs ``pair_writer`` alone on 200 random
blocks for each of three seeds, with random labels, modulations, shifts and cell slots, and
with each bank read on 30% of the clocks in which it was not read before. It checks that both
halves of cell 0's pair reach their banks exactly once with their word, data and mask before
``wr_done``, and that every block makes exactly its number of bank writes. It fails when no
clock meets cell 0's pending pair at a held port, and each seed meets it 7 to 21 times.
``make writer-test-self-test`` shows the test failing, with the RTL's assertions off, when a
held port marks cell 0's lower half written. ``make write-time`` sends every r from 0 to 1022
on twelve channels, at every code rate and both rotations, as sustained 256-QAM at
``LANES`` = 2 on the RTL. It fails when a write from ``wr_start`` to ``wr_done`` runs longer
than ``PUSH_HOLD``, or when a block from block 2 on waits after the block before.
``make write-time-self-test`` shows it failing with a hold of 600 clocks and with a limit of
650. The sign-off command checks the rest, from the testbench on RTL and netlist to timing, the
power grid, DRC and LVS.

Cell slot cases
~~~~~~~~~~~~~~~

The four cell slots add the following cases. The last column gives the run, assertion or proof
that shows each one. The assertions are in the RTL and act in every bench run. The testbench
sees only the ports, so it can't count holds. The hold branch of the writer's port register is
held to the sign-off coverage instead, and cell 0's pair in a held clock, which no bench run is
known to reach, has a unit test of ``pair_writer`` that must reach it. Bench cases that the testbench does not have yet are named as
they should be added.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Case
     - What must hold
     - Shown by
   * - Write meets read on one bank
     - The read goes first, and the held write reaches the bank in the next clock with the
       same word, data and mask. No write is lost or repeated, and WEN and REN are never high
       together at the macro.
     - runs ``mixed``, ``modes`` and ``ti_boundary`` bit-exact, the assertions ``held_write``
       and ``no_write_through`` in each ``sram_1p_256x64`` and ``hold_once`` at each port of
       ``pair_writer``, the coverage of the port register's hold branch
   * - Writer two blocks ahead
     - Block k+2 is written only in the other word range of block k's half, never into a
       busy slot
     - the assertions ``pushed_slot_busy``, ``retired_slot_busy`` and ``queue_room`` in
       ``block_ctrl``, run ``mixed``
   * - 256-QAM after QPSK, QPSK after 256-QAM
     - Each block is complete before the lanes reach it, from block 2 on
     - run ``mixed``, ``mixed_rate_permille`` at least 995 and the block-out cycles it prints
   * - All four slots busy
     - The writer and the row reader wait, up to two more blocks are received into the bit
       slots, and ``enc_tready`` is low from the header after those two. Traffic resumes
       bit-exact.
     - a ``backpressure`` case of mixed blocks with a request gap longer than two QPSK reads,
       which checks that the first refused header comes when both bit slots hold blocks and
       all four cell slots are busy (to be added to the bench)
   * - Slot change on a lane
     - The first pair of a slot reads its bank, ``fb_avail`` follows the interface rules, and
       the latency stays 6 clocks
     - the latency assertion on every request and the ``fb_avail`` checks in runs ``mixed``
       and ``backpressure``
   * - 64-QAM pair across a row
     - One read per row, the crossing pair joined from the held row and the new one
     - run ``modes`` at 64-QAM, run ``ti_boundary`` with the crossing cell 0 pairs
   * - Cell 0's pair against a read
     - In a held clock the port register takes neither half of cell 0's pair, and a half
       counts as written only in the clock in which its port register takes it. Both halves
       reach their banks before ``wr_done``.
     - the assertions ``zero_low_loaded_check`` and ``zero_high_loaded_check`` in
       ``pair_writer``, and ``make writer-test``, which meets this case in every seed and
       checks that every half of cell 0's pair is written to its bank, word, data and mask
       before ``wr_done``
   * - Mode table written in flight
     - Each of the up to six blocks in flight (two bit slots and four cell slots) keeps the
       entry sampled at its header
     - run ``table_change`` with writes while four cell slots are busy (to be added to the
       bench)
   * - BIST in mid-traffic
     - The drain waits for all four cell slots to be free, and afterwards every pointer is at
       slot 0 and traffic is bit-exact
     - run ``bist`` during mixed traffic with the slots full (to be added to the bench)
   * - Core reset in mid-traffic
     - Slot flags, pointers and the lanes' slot queues are cleared, and no held row is used
     - run ``reset_core`` during mixed traffic, then bit-exact traffic (to be added to the
       bench)
   * - ``LANES`` = 1
     - Two cell slots, one per half, words 0 to 253, from the same RTL
     - Verilator lint and a synthesis at ``LANES`` = 1 (29,078 cells with 4 cell banks and
       6,265 flops). The bench and the model's vectors are written for two lanes, so no bench
       run covers it.
