Yacuiba-BICM interface specification
====================================

Design
------

Yacuiba-BICM takes 16K LDPC codewords from the encoder on an AXI4-Stream of 16-bit beats,
turns each into rotated constellation cells, and hands the cells to the frame builder on
request, ``LANES`` cells a clock. Software sets the block up through an APB3 register file on its
own clock. This document gives what you see at the ports and registers, in enough detail to
verify the block from it. The function behind it, the clocks and the timing budgets are in the
plan. ``LANES`` is 2 in this build, and the figures below assume that.

Ports
-----

Every output is driven by a flip-flop, ``scan_out`` aside. All ports are in the ``clk`` domain
unless the table says otherwise.

Clock and reset ports
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 140 MHz, and the tester clock in scan mode
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously

Encoder ports
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``enc_tdata``
     - in
     - 16
     - 16 bits of the codeword, first in time in bit 15
   * - ``enc_tuser``
     - in
     - 17
     - block header, read on a block's first beat only
   * - ``enc_tvalid``
     - in
     - 1
     - beat valid
   * - ``enc_tlast``
     - in
     - 1
     - last beat of a block
   * - ``enc_tready``
     - out
     - 1
     - beat taken at this edge if ``enc_tvalid`` is high

Frame builder ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``fb_req``
     - in
     - 1
     - request for one group of cells in this cycle
   * - ``fb_avail``
     - out
     - 1
     - a request in this cycle will be served
   * - ``fb_valid``
     - out
     - 2
     - bit n high when lane n carries a cell
   * - ``fb_i``
     - out
     - 24
     - I of lane n in bits [12n+11:12n], two's complement, 1024 = 1.0
   * - ``fb_q``
     - out
     - 24
     - Q of lane n in bits [12n+11:12n], two's complement, 1024 = 1.0
   * - ``fb_sob``
     - out
     - 1
     - first group of a block
   * - ``fb_eob``
     - out
     - 1
     - last group of a block
   * - ``fb_channel``
     - out
     - 5
     - channel of the block that the group belongs to

APB ports
~~~~~~~~~

These ports are in the ``pclk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - write when high
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - error response, valid with ``apb_pready``

Test ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_mode``
     - in
     - 1
     - scan mode, 0 in function
   * - ``scan_en``
     - in
     - 1
     - shift enable, 0 in function
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs, 0 in the RTL before the chains are stitched

Encoder stream
--------------

A block is one 16K LDPC codeword of Nldpc = 16200 bits, after parity interleaving, in 1013
beats. A beat is taken at a ``clk`` edge where ``enc_tvalid`` and ``enc_tready`` are both high.
Beat b carries codeword bits 16b to 16b+15, with ``enc_tdata[15]`` = bit 16b (first in time) and
``enc_tdata[0]`` = bit 16b+15. Beat 1012 carries bits 16192 to 16199 in ``enc_tdata[15:8]``, and
its ``enc_tdata[7:0]`` is ignored. ``enc_tlast`` must be high on beat 1012 and only there.

The header is read from ``enc_tuser`` of a block's first beat. ``enc_tuser`` of the other beats
is ignored, so a header costs no beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [4:0]
     - channel
     - 0 to 16 x ``LANES`` - 1
   * - [6:5]
     - modulation
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - [16:7]
     - block index within its interleaving frame
     - 0 to N-1 of the channel's mode entry

``enc_tready`` is low in these cases:

* during core reset,
* at a header beat, while ``CTRL.enable`` is 0,
* at a header beat, while the next bit-bank slot in turn is not free,
* at a header beat, from a BIST request until the BIST has ended.

The block holds two bit-bank slots. Blocks take the two slots in turn, dropped blocks too. A
slot is free again once its block has been read into the cell buffer. A dropped block's slot is
free again a few clocks after its last beat, or after beat 1012 where ``enc_tlast`` is missing.
At ``LANES`` = 2 the cell buffer holds four blocks. When all four hold blocks that the frame
builder has not yet taken in full, the bit-bank slots still take two more blocks, and
``enc_tready`` is low at the header after those two. It stays low until the frame builder has
taken the last group of the oldest block and the next block has been read into the freed place.
No header waits more than a few clocks while the next slot in turn is free.

Once a header beat is taken, the block's beats are taken at one beat a clock up to its
``enc_tlast``. After a
core reset the first beat taken is read as a header, so the encoder must then start a new
block.

Frame builder
-------------

Requests
~~~~~~~~

``fb_req`` is sampled every clock. A request in cycle t with ``fb_avail`` high in cycle t takes
one group of cells, and the group appears in cycle t+6 on ``fb_valid``, ``fb_i``, ``fb_q``,
``fb_sob``, ``fb_eob`` and ``fb_channel``. The latency is exactly 6 clocks in every mode. A
request while ``fb_avail`` is low takes nothing, and ``fb_valid`` is 0 in cycle t+6.

.. list-table:: Example at 256-QAM with a block ready
   :header-rows: 1

   * - Cycle
     - ``fb_avail``
     - ``fb_req``
     - ``fb_valid``
     - ``fb_sob``
     - Cells on lanes 0 and 1
   * - 0
     - 1
     - 1
     - 00
     - 0
     - none
   * - 1
     - 1
     - 0
     - 00
     - 0
     - none
   * - 2
     - 1
     - 1
     - 00
     - 0
     - none
   * - 6
     - x
     - x
     - 11
     - 1
     - cells 0 and 1
   * - 7
     - x
     - x
     - 00
     - 0
     - none
   * - 8
     - x
     - x
     - 11
     - 0
     - cells 2 and 3

Availability
~~~~~~~~~~~~

``fb_avail`` is a register output and does not depend on ``fb_req`` in the same cycle. It is high
in cycle t only if a request in cycle t can be served. These rules follow:

* If the request in cycle t takes the last group that is ready, ``fb_avail`` is low in cycle
  t+1.
* ``fb_avail`` may stay high across a block boundary. The next block's groups then follow at
  once, and its group 0 comes with ``fb_sob``.
* With nothing ready, ``fb_avail`` stays low until the next block can be served. Nothing is
  ready when no block has been written yet, or when a block of a lower modulation is still
  being written after a higher one. At ``LANES`` = 2 the block writes up to two blocks ahead
  into four cell slots, so a block of a lower modulation waits only when the blocks before it
  left too little read time, as after a run of 256-QAM blocks.
* ``fb_avail`` is low during core reset, while BIST runs, and after the drain that precedes BIST.

In sustained traffic of one modulation, and at ``LANES`` = 2 in traffic that alternates
256-QAM and QPSK blocks, the block delivers at least 995 cells per lane per 1000 clocks over the
plan's rate window (Verification). You must still sample ``fb_avail`` in every clock.

Lanes and flags
~~~~~~~~~~~~~~~

Output cell k of a block goes to lane k mod ``LANES`` in group k div ``LANES``. A block's groups
are 0 to ceil(Ncells / ``LANES``) - 1, that is 4050 groups at QPSK, 2025 at 16-QAM, 1350 at
64-QAM and 1013 at 256-QAM. The last 256-QAM group carries cell 2024 on lane 0 only, with
``fb_valid`` = 01.

``fb_sob`` is high with group 0 of a block and ``fb_eob`` with its last group. ``fb_channel``
carries the block's channel with every valid group. A lane whose ``fb_valid`` bit is low drives
``fb_i`` = ``fb_q`` = 0. With no lane valid, ``fb_sob``, ``fb_eob`` and ``fb_channel`` are 0.

Registers
---------

Access
~~~~~~

The register file is an APB3 slave. Registers are 32 bits wide and word aligned, and
``apb_paddr`` is a byte address. Registers in the ``pclk`` domain answer with no wait state.
Registers in the ``clk`` domain answer after a handshake between the clocks, with
``apb_pready`` low meanwhile, which takes about five ``pclk`` cycles (estimate). Reserved bits
read 0 and ignore writes.

The two low address bits are ignored. An access to an offset that is not in the map ends with
``apb_pslverr`` = 1, has no effect and reads 0. A write to a read-only register has no effect and
ends without error. While the core is in reset, an access to a ``clk``-domain register ends with
``apb_pslverr`` = 1, has no effect and reads 0, without waiting for the core.

Map
~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 12 14 41

   * - Offset
     - Name
     - Domain
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ID
     - pclk
     - RO
     - 0x5942_0102
     - 0x5942_01LL with LL = ``LANES``
   * - 0x004
     - APB_STATUS
     - pclk
     - RO
     - 0x0000_0001
     - [0] core in reset, synchronised to ``pclk``
   * - 0x010
     - CTRL
     - clk
     - RW
     - 0x0000_0000
     - [0] enable, [1] bist_start (write 1 to request, reads 0), [2] clear counters (write 1,
       reads 0)
   * - 0x014
     - STATUS
     - clk
     - RO, W1C on [4:3]
     - 0x0000_0020
     - [0] BIST busy, [1] BIST done, [2] BIST fail, [3] header error, [4] length error,
       [5] datapath idle
   * - 0x018
     - BLOCKS_IN
     - clk
     - RO
     - 0x0000_0000
     - [15:0] blocks accepted, wraps
   * - 0x01C
     - BLOCKS_OUT
     - clk
     - RO
     - 0x0000_0000
     - [15:0] blocks fully output, wraps
   * - 0x020
     - BLOCKS_DROPPED
     - clk
     - RO
     - 0x0000_0000
     - [15:0] blocks dropped for a header or length error, wraps
   * - 0x024
     - BIST_FAIL
     - clk
     - RO
     - 0x0000_0000
     - [7:0] bit banks 0 to 7, [15:8] cell banks 0 to 4 x ``LANES`` - 1. The bits of banks
       that the build lacks read 0.
   * - 0x100 + 4c
     - MODE[c]
     - clk
     - RW
     - 0x0000_0000
     - mode entry of channel c, for c = 0 to 16 x ``LANES`` - 1 (0x100 to 0x17C)

Fields
~~~~~~

``APB_STATUS[0]`` rises at the second ``pclk`` edge after ``rst_n`` falls. An access to a
``clk``-domain register in that window still ends with ``apb_pslverr`` = 1. The flag falls once
the core's reset synchroniser has released and that release has passed two ``pclk`` stages. The
core registers leave reset one ``clk`` edge after the synchroniser, at least 12.9 ns before the
flag can fall, so an access that the flag lets through finds the core running. After ``presetn``
alone it reads 0, and a ``clk``-domain register answers from the first access. After both
resets, or after ``rst_n`` alone, poll it until it reads 0 before you access a ``clk``-domain
register.

``CTRL.enable`` lets new blocks in. It is 0 after a core reset, so ``enc_tready`` stays low
until you set it. ``CTRL[2]`` clears BLOCKS_IN, BLOCKS_OUT and BLOCKS_DROPPED.

``STATUS[0]`` is high from a BIST request until the BIST has ended. ``STATUS[1]`` and
``STATUS[2]`` give the last BIST's result and clear when a new BIST starts. ``STATUS[3]`` and
``STATUS[4]`` are sticky. ``STATUS[5]`` is live and is high when no block is being received,
held or output. While the beats of a dropped block are taken, ``STATUS[5]`` may read either
value.

Every block presented counts in exactly one of BLOCKS_IN and BLOCKS_DROPPED. BLOCKS_IN counts a
block when it has been received whole with a good header and length. BLOCKS_OUT counts a block
when its last group is taken. The counters wrap from 0xFFFF to 0 without a flag.

Mode entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [0]
     - enable
     - 1 accepts blocks of the channel
   * - [3:1]
     - code rate
     - 0 1/2, 1 3/5, 2 2/3, 3 3/4, 4 4/5, 5 5/6, 6 1/3, 7 2/5
   * - [4]
     - rotation
     - 1 rotation and cyclic Q delay on
   * - [17:8]
     - N
     - FEC blocks per interleaving frame, 1 to 1023
   * - [31:24]
     - T
     - TI blocks per interleaving frame, 1 to 255, T <= N
   * - [7:5], [23:18]
     - reserved
     - read 0

The modulation comes from the header, not from the entry. The entry is sampled once, when the
block's header beat is taken, and it travels with the block as channel, modulation, code rate,
rotation, r and P(r). A later write to the entry affects later headers only.

Errors
------

A block is accepted or dropped at its header, or dropped for its length. A dropped block is
taken at one beat a clock up to and including its ``enc_tlast``, never reaches the output, and
counts in BLOCKS_DROPPED. The modulation field has no invalid code.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - channel >= 16 x ``LANES``
     - header error, ``STATUS[3]`` set, block dropped
   * - channel disabled in its mode entry
     - header error, ``STATUS[3]`` set, block dropped
   * - index >= N of the channel
     - header error, ``STATUS[3]`` set, block dropped
   * - T = 0 or T > N in the channel's entry
     - header error, ``STATUS[3]`` set, block dropped
   * - ``enc_tlast`` before beat 1012
     - length error, ``STATUS[4]`` set, block dropped at that beat, the next beat is a header
   * - no ``enc_tlast`` on beat 1012
     - length error, ``STATUS[4]`` set, block dropped, the following beats discarded up to and
       including the next ``enc_tlast``, the beat after that is a header
   * - header error and wrong length in one block
     - header error only, block taken up to its first ``enc_tlast``

Memory BIST
-----------

You start the memory test by writing 1 to ``CTRL[1]``. The block then goes through these steps:

#. ``STATUS[0]`` rises, and ``STATUS[1]``, ``STATUS[2]`` and BIST_FAIL clear.
#. The block stops taking new blocks. A block already being received is completed. The beats
   discarded after a missing ``enc_tlast`` may be taken while March C- runs.
#. Every buffered block is output as the frame builder requests it. BIST waits for this drain
   as long as it takes.
#. March C- runs on all 16 macros at once, in the elements up(w0), up(r0,w1), up(r1,w0),
   down(r0,w1), down(r1,w0) and up(r0), with all-zero and all-one words. This takes about 2600
   ``clk`` cycles (estimate).
#. Every bit-bank slot and cell slot is marked empty, ``STATUS[0]`` falls and ``STATUS[1]``
   rises. ``STATUS[2]`` is set if any macro failed, and BIST_FAIL shows which.
#. Traffic resumes if ``CTRL.enable`` is 1. A failure does not stop traffic.

A BIST request while ``STATUS[0]`` is high has no effect.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Clears the whole ``clk`` domain. Buffers are emptied and blocks in flight are lost. The
       mode table, CTRL, STATUS, the counters and BIST_FAIL are cleared. ``enc_tready`` and
       ``fb_avail`` are low and every ``fb_`` output is 0. An APB access to a ``clk``-domain
       register ends with ``apb_pslverr`` = 1. ID and APB_STATUS still answer.
   * - ``presetn``
     - Clears the APB side. ``apb_pready`` is low and an access under way is abandoned.
       Traffic continues, and the mode table and the other ``clk``-domain registers keep their
       contents. A write to a ``clk``-domain register that was under way when ``presetn`` fell
       is applied once or not at all, never twice, and no transfer is invented.
   * - both
     - Each side as above, with no transfer applied twice or invented.

Minimum length
~~~~~~~~~~~~~~

Every register is cleared asynchronously as its reset falls, so neither domain needs a clock
to enter reset. What needs clocks is the other domain's part of the handshake: it must see the
reset through its synchroniser, clear its own end and let the cleared toggle pass under the
mask before the reset ends. The table counts edges of the clock that does this work from the
fall of the reset, with one edge more where a first stage resolves late.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 8 12

   * - Reset
     - What must finish while it is low
     - Clock
     - Edges
     - Time
   * - ``rst_n``
     - The APB side's in-reset flag rises (2 edges), the pending access ends and the request
       toggle is cleared (3), and the acknowledge toggle that ``rst_n`` cleared passes the
       acknowledge synchroniser and its two delay stages under the flag (4)
     - ``pclk``
     - 5
     - 100 ns
   * - ``presetn``
     - The core's APB-running flag falls (2 edges), the acknowledge toggle is cleared (3), and
       the request toggle that ``presetn`` cleared passes the request synchroniser and its two
       delay stages under the flag (4)
     - ``clk``
     - 5
     - 35.7 ns

You must hold each reset low for at least 200 ns, which is 10 ``pclk`` cycles and 28 ``clk``
cycles. That is twice the longest need in the table, so the rule also holds for a ``pclk``
period of up to 40 ns. It is ten cycles of the tester clock in scan mode.

Release
~~~~~~~

No port accepts a transfer while the logic behind it is in reset. ``enc_tready`` and
``fb_avail`` are low from the start of ``rst_n`` until the core has left its reset. The core's
registers act from the fourth ``clk`` edge after ``rst_n`` rises, or the fifth when the core
synchroniser's first stage resolves late, and every part of the core leaves reset at that same
edge. ``apb_pready`` is low from the start of ``presetn`` until the APB side has left its reset,
which its registers do at the third ``pclk`` edge after ``presetn`` rises, or the fourth. An APB
access that starts in the first cycle after ``presetn`` rises is held with wait states until
then. In scan mode every internal reset follows ``rst_n`` directly, so the whole block acts from
the first edge after ``rst_n`` rises.

Scan
----

In scan mode the 16 chains form four shift groups. Chains 4g to 4g+3 (``scan_in[4g+3:4g]`` to
``scan_out[4g+3:4g]``) belong to group g. A two-bit phase counter advances on every ``clk`` edge,
and with ``scan_en`` high group g is clocked only on the edges at which the counter holds g. Each
chain therefore shifts one bit every four ``clk`` cycles, and no two groups shift together.
``rst_n`` clears the counter, so in scan mode the first edge after ``rst_n`` rises clocks group 0.
With ``scan_en`` low every group is clocked on every edge. The chain description delivered with
the block gives each chain's length and order.

Concurrent requests
-------------------

The table gives the outcome wherever requests can meet on one address or resource. Where two
outcomes are allowed, the order is free and the bench accepts either.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - Outcome
   * - APB write to the mode entry of a channel with a block in flight
     - The block keeps the entry that was sampled at its header. Only later headers see the
       write.
   * - APB write to a mode entry that the core applies in the same ``clk`` cycle as a header
       of that channel is taken
     - Order free. The block uses either the old or the new entry, whole.
   * - APB write that has completed before a header beat is presented
     - The header uses the new entry.
   * - BIST requested in mid-traffic
     - As in Memory BIST, steps 2 to 6.
   * - BIST requested in the same cycle as a header beat is taken
     - Order free. That block is either completed before BIST or waits until after it.
   * - APB access to a ``clk``-domain register during core reset
     - Ends with ``apb_pslverr`` = 1, reads 0, no effect.
   * - APB access to a ``clk``-domain register under way when ``rst_n`` falls
     - Ends either normally or with ``apb_pslverr`` = 1. Order free. The reset clears what it
       wrote in either case.
   * - ``presetn`` during a write to a ``clk``-domain register
     - Applied at most once, never repeated or invented.
   * - ``fb_req`` while ``fb_avail`` is low
     - Takes nothing. ``fb_valid`` is 0 six cycles later.
   * - ``fb_req`` during core reset
     - Takes nothing.
   * - Two APB accesses
     - Cannot meet, because APB3 carries one access at a time and the next starts only after
       ``apb_pready``.
   * - Read of a ``clk``-domain register while the core updates it
     - Order free. The read returns the value before or after the update, never a mix.
   * - Write of 1 to ``STATUS[3]`` or ``STATUS[4]`` in the same cycle as a new error of that kind
     - The bit stays set.
   * - ``CTRL[2]`` clear in the same cycle as a counter event
     - Order free. The counter reads 0 or 1 afterwards.
   * - Counter at 0xFFFF and one more event
     - The counter wraps to 0 with no flag.
   * - ``CTRL.enable`` cleared while a block is being received
     - The block is completed, and ``enc_tready`` stays low at the next header until enable is
       set again. Blocks already buffered are still output.
