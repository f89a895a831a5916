Zambezi-PCT interface
=====================

This document specifies what is seen at the ports and registers of
``zambezi_pct``. It is written so that the block can be verified from it: every
outcome that a testbench checks is given here, including the outcome wherever
two requests meet on one address, tag, entry, row or resource. Times are in
rising edges of the named clock. "Sampled at edge t" means that the value is
captured by the rising edge t of ``core_clk``.

``ENTRIES`` is the number of tracker entries (32). All tables below hold for any
``ENTRIES`` from 24 to 32.

Ports
-----

Every output is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 850 MHz (1.176 ns).
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Synchronized inside in functional mode.
   * - ``rr_valid``
     - in
     - core
     - A read return is presented.
   * - ``rr_data[511:0]``
     - in
     - core
     - Line data. Byte ``b`` is ``rr_data[8b+7:8b]``.
   * - ``rr_poison[3:0]``
     - in
     - core
     - Bit ``c`` poisons chunk ``c`` (bytes ``16c`` to ``16c+15``).
   * - ``rr_tag[11:0]``
     - in
     - core
     - Read tag given at allocation.
   * - ``rr_ready``
     - out
     - core
     - The read return is taken at an edge where ``rr_valid`` and ``rr_ready`` are both high.
   * - ``wb_valid``
     - in
     - core
     - A writeback or snoop line is presented.
   * - ``wb_data[511:0]``
     - in
     - core
     - Line data, byte order as ``rr_data``.
   * - ``wb_be[63:0]``
     - in
     - core
     - Byte enables. Bit ``b`` enables byte ``b``.
   * - ``wb_poison[3:0]``
     - in
     - core
     - Chunk poison, as ``rr_poison``.
   * - ``wb_addr[36:0]``
     - in
     - core
     - Line address.
   * - ``wb_id[9:0]``
     - in
     - core
     - ID of the agent that supplied the line (the supplier ID).
   * - ``wb_ready``
     - out
     - core
     - The line is taken at an edge where ``wb_valid`` and ``wb_ready`` are both high.
   * - ``alloc_valid``
     - in
     - core
     - An allocation is sent. It spends one credit and has no ready.
   * - ``alloc_addr[36:0]``
     - in
     - core
     - Line address of the new entry.
   * - ``alloc_tag[11:0]``
     - in
     - core
     - Read tag of the new entry.
   * - ``alloc_id[9:0]``
     - in
     - core
     - Requester ID, returned on ``rsp_id``.
   * - ``alloc_expect[1:0]``
     - in
     - core
     - Bit 0: one read return is expected. Bit 1: one writeback or snoop line is expected.
   * - ``alloc_credit``
     - out
     - core
     - One credit returned in each cycle where it is high.
   * - ``rsp_valid``
     - out
     - core
     - A response is issued. The receiver has no ready and takes every response.
   * - ``rsp_data[511:0]``
     - out
     - core
     - Merged line data.
   * - ``rsp_poison[3:0]``
     - out
     - core
     - Chunk poison of the response.
   * - ``rsp_viral``
     - out
     - core
     - The response is ordered at or after the poison point.
   * - ``rsp_id[9:0]``
     - out
     - core
     - Requester ID of the entry.
   * - ``viral``
     - out
     - core
     - Containment is active.
   * - ``ahb_hclk``
     - in
     -
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``.
   * - ``ahb_hresetn``
     - in
     - fabric
     - Fabric reset, active low, released synchronously to ``ahb_hclk`` as AHB-Lite requires.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - fabric
     - AHB-Lite slave outputs.
   * - ``test_mode``
     - in
     - static
     - 1 in the scan modes. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - static
     - 1 in scan shift.
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     -
     - Shift clocks of the four shift groups, 200 MHz.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan
     - Chain inputs and outputs. ``scan_out`` is low until chains are stitched.

In functional use ``test_mode``, ``scan_en``, the scan clocks and ``scan_in``
are tied low.

Handshakes
----------

On ``rr`` and ``wb``, a sender that raises valid must hold valid and the payload
unchanged until the line is taken. ``rr_ready`` and ``wb_ready`` come from
registers and are never high in the same cycle. They are both low while the core
domain is in reset and in the first cycle after it. Afterwards exactly one of
them is high in every cycle, and ``wb_ready`` is the first one. In functional
mode ``wb_ready`` first rises within four edges after ``core_rst_n`` rises. The ready moves to the other input for the next
cycle when, and only when, the other input is valid in this cycle:

.. list-table::
   :header-rows: 1

   * - Ready now
     - ``rr_valid``
     - ``wb_valid``
     - Ready next cycle
   * - ``rr_ready``
     - any
     - 0
     - ``rr_ready``
   * - ``rr_ready``
     - any
     - 1
     - ``wb_ready``
   * - ``wb_ready``
     - 0
     - any
     - ``wb_ready``
   * - ``wb_ready``
     - 1
     - any
     - ``rr_ready``

So with one input active, it is taken at every edge, and with both active every
cycle, the two alternate and one line is taken at every edge. Once a ready is
high, a line is taken at most one edge after it is first presented. A line
presented before the first ready after a reset waits for it. At most one line is taken at an edge.

An allocation is a single-cycle push on ``alloc_valid``. The sender starts from
zero credits after a core reset, gains one credit at every edge where it samples
``alloc_credit`` high, and may send an allocation at a later edge. After the
core domain leaves reset, ``alloc_credit`` is high for ``ENTRIES`` consecutive
cycles, starting within five cycles of the rising edge of ``core_rst_n``. After
that it returns one credit for each freed entry and for each rejected
allocation that had a credit. ``alloc_credit`` is high in every cycle while a
credit is owed. With none owed before, the credit of a line or allocation taken
at edge t is returned in the cycle after edge t+3.

Lines, entries and responses
----------------------------

A line or allocation taken at edge t is looked up in the cycle after edge t,
so all requests taken at one edge see one another as described below.

An entry holds the line address, the read tag, the requester ID, the expected
lines, which of them have arrived, and the byte enables and chunk poison of
the lines that arrived. Each entry owns two rows of the line buffer, one for
the read return (the memory line) and one for the writeback or snoop line.

Allocation
~~~~~~~~~~

An allocation is checked in this order, and the first failing check decides
the outcome:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Code
     - Check fails when
     - Outcome
   * - 0
     - The sender holds no credit.
     - Dropped. No credit is returned.
   * - 1
     - ``alloc_expect`` is 0.
     - Dropped, credit returned.
   * - 2
     - ``alloc_addr`` equals the address of a live entry.
     - Dropped, credit returned.
   * - 3
     - ``alloc_tag`` equals the tag of an entry that still waits for its read
       return (the entry expects one and it has not arrived).
     - Dropped, credit returned.

A dropped allocation sets the protocol error bit of its code. An allocation
that passes takes the lowest-numbered free entry. The checks and the free-entry
pick use the entries as updated by every line and allocation taken at an earlier
edge. A line taken at the same edge does not change them for the allocation.

A tag may be reused as soon as the entry that holds it has received its read
return, even while that entry still waits for its writeback. An address may be
reused only once its entry is freed.

Lookup of a line
~~~~~~~~~~~~~~~~

A read return searches the tags of the entries that still wait for their read
return. A writeback or snoop line searches the addresses of all live entries.
An allocation taken at the same edge and accepted counts as a live entry for
this search. A line taken at an earlier edge than its allocation finds nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Code
     - Case
     - Outcome
   * -
     - Read return, tag found
     - Response, entry updated.
   * - 4
     - Read return, no entry waits on the tag
     - Dropped, no response.
   * -
     - Writeback, address found, entry expects a writeback that has not arrived
     - Response, entry updated.
   * - 5
     - Writeback, no live entry has the address
     - Dropped, no response.
   * - 6
     - Writeback, the entry does not expect a writeback or already has it
     - Dropped, no response, entry unchanged.

If several entries match, the lowest-numbered one is taken. The allocation
checks keep at most one match for any line, so this arises only after a
protocol error.

The entry is freed in the lookup cycle of the last line it expects. Its credit
is owed from then on, and it can be taken by an allocation taken at the next
edge or later. A freed entry's rows are not cleared. The arrival flags of the
new entry qualify every use of them, so data of an earlier entry never reaches
a response.

Merge
~~~~~

Every line that finds its entry produces exactly one response, and responses
leave in the order in which their lines were taken. A line taken at edge t is
issued with ``rsp_valid`` high in the cycle after edge t+3, so the receiver
samples it at edge t+4. Counted from the first edge at which the line is
presented, that is at most five edges.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Line
     - Other line has arrived before
     - Other line has not arrived
   * - Read return
     - Read data, with each byte replaced by the stored writeback byte where its
       stored byte enable is set.
     - Read data.
   * - Writeback
     - Enabled writeback bytes over the stored memory line.
     - Enabled writeback bytes, every other byte zero.

``rsp_id`` is the entry's requester ID.

A byte supplied by a source means a byte of ``rsp_data`` taken from that
source. Response poison chunk ``c`` is the OR of:

- the line's own poison bit ``c``, if the line supplies a byte of chunk ``c``;
- the stored poison bit ``c`` of the other line, if the other line supplies a
  byte of chunk ``c``;
- all four bits, if a 64-bit word of the other line's row that supplies a byte
  has an uncorrectable error.

A word of the other row with a single-bit error that supplies a byte is
corrected, and counted in ``CORRECTED``. A word with an uncorrectable error that
supplies a byte is counted in ``UNCORRECTED``. A byte taken from an
uncorrectable word is the stored byte as read. Words that supply no byte are
not decoded for either count.

Between responses, ``rsp_data``, ``rsp_poison``, ``rsp_viral`` and ``rsp_id``
hold the values of the last response. ``rsp_valid``, ``rsp_poison``,
``rsp_viral`` and ``viral`` are 0 after a core reset. ``rsp_data`` and ``rsp_id``
are undefined until the first response.

Line buffer code
~~~~~~~~~~~~~~~~

Each 64-bit word (word ``w`` is bytes ``8w`` to ``8w+7``) is stored with eight
check bits as a (72,64) SEC-DED code. Bits 0 to 63 of a stored word are data
and bits 64 to 71 are check bits. The column of data bit ``i`` is the ``i``-th
8-bit value, in increasing numerical order, among first the 56 values of
weight three and then the values of weight five. The column of check bit ``j``
is ``1 << j``. Check bit ``j`` is the XOR of the data bits whose column has bit
``j`` set. The syndrome is the stored check bits XOR the check bits recomputed
from the stored data.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Decoding
   * - 0
     - No error.
   * - Equal to the column of one bit
     - Single-bit error in that bit, corrected.
   * - Any other value
     - Uncorrectable.

Containment
~~~~~~~~~~~

A poisoned response is one with ``rsp_poison`` not zero. The first poisoned
response while containment is clear is the poison point. ``viral`` rises in the
cycle in which that response is issued, and ``rsp_viral`` is 1 on it and on
every later response until containment is cleared. So a poisoned line presented
at edge t raises ``viral`` by edge t+5.

``LOG_COUNT`` counts poisoned responses. Software clears containment by writing
to ``CONTAIN_CLEAR`` the value of ``LOG_COUNT`` that it has read. The write takes
effect in one core cycle, at the response register:

- If no response is issued in that cycle, containment is cleared when the
  written value equals ``LOG_COUNT``.
- If a poisoned response is issued in that cycle, containment stays set, and
  that response carries ``rsp_viral``.
- If a clean response is issued in that cycle, containment is cleared when the
  written value equals ``LOG_COUNT``, and that response carries no
  ``rsp_viral``.

So every response that follows a poisoned response carries ``rsp_viral`` unless
software has since written a count that includes that poisoned response. The
written value is also kept as the log acknowledge (``LOG_ACK``).

Consumer log
~~~~~~~~~~~~

Each poisoned response writes one 128-bit record at slot ``LOG_COUNT mod 128``
(the count before the response), and ``LOG_COUNT`` increments in the cycle of
the response. When ``LOG_COUNT - LOG_ACK``, modulo 2^32, is 128 or more at
that moment, the record overwrites an unacknowledged one and ``LOG_OVERFLOW``
increments.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - Requester ID (``rsp_id``)
   * - 46:10
     - Line address of the entry
   * - 50:47
     - ``rsp_poison``
   * - 53:51
     - Source: bit 51 the read return's poison (own or stored), bit 52 the
       writeback's poison (own or stored), bit 53 an uncorrectable buffer word
   * - 58:54
     - Entry
   * - 59
     - Kind of line: 0 read return, 1 writeback
   * - 71:60
     - Supplier: the read tag for a read return, ``wb_id`` for a writeback
   * - 95:72
     - Record number: bits 23:0 of ``LOG_COUNT`` before the response
   * - 127:96
     - Cycle stamp, bits 31:0

A source bit is set only where that source contributed a bit of
``rsp_poison``.

The cycle stamp is 1 in the first cycle in which ``wb_ready`` is high after a
core reset and counts every core edge. The consumer log takes it in the cycle
of the response, the error source in the cycle after.

Error source
~~~~~~~~~~~~

An error of a response is a bit of the line's own poison that reaches
``rsp_poison``, a corrected word or an uncorrectable word. For each entry, the
first error while its valid bit is clear writes a 46-bit record and sets the
bit. An error is tested against the valid bit in the cycle after its response,
and its record is written at the end of that cycle. Among the errors of one
response, an uncorrectable word ranks first, then a corrected word, then the
line's own poison, and the lowest word or chunk is taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Source: 0 read return poison, 1 writeback poison, 2 corrected word,
       3 uncorrectable word
   * - 9:2
     - Syndrome (0 for poison)
   * - 12:10
     - Word (for poison, twice the chunk)
   * - 14:13
     - Chunk
   * - 24:15
     - Requester ID
   * - 45:25
     - Cycle stamp (see Consumer log), bits 20:0

Registers
---------

The registers are 32 bits wide at word offsets on AHB-Lite. ``ahb_haddr[1:0]``
is ignored. Only accesses with ``ahb_hsize`` of 2 (word) are served. Others end
with an ERROR response and have no effect. An unmapped offset reads 0 and
ignores writes. Bits that the table does not name read 0. Writes to read-only
registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5A504354
   * - 0x04
     - ``STATUS``
     - RO
     - [0] containment active, [13:8] ``ENTRIES``, [21:16] live entries
   * - 0x08
     - ``CONTAIN_CLEAR``
     - WO
     - Write the log count read by software. Reads 0.
   * - 0x0C
     - ``LOG_COUNT``
     - RO
     - Poisoned responses since the core reset, 32 bits, wrapping.
   * - 0x10
     - ``LOG_OVERFLOW``
     - RO
     - Records that overwrote an unacknowledged record.
   * - 0x14
     - ``LOG_ACK``
     - RO
     - Last value written to ``CONTAIN_CLEAR``.
   * - 0x18
     - ``CORRECTED``
     - RW
     - Corrected words. A write clears it.
   * - 0x1C
     - ``UNCORRECTED``
     - RW
     - Uncorrectable words. A write clears it.
   * - 0x20
     - ``PROTO_STATUS``
     - W1C
     - Bit ``n`` is set by a protocol error of code ``n`` (0 to 6).
   * - 0x24
     - ``PROTO_COUNT``
     - RW
     - Protocol errors. A write clears it.
   * - 0x28
     - ``PROTO_FIRST``
     - RO
     - The first protocol error while ``PROTO_STATUS`` was 0: [3:0] code,
       [15:4] tag (codes 0 to 4), [25:16] ``alloc_id`` or ``wb_id``, [31] valid.
       A field that the code does not give reads 0. Of two errors in one
       cycle, the lower code is taken. Cleared when ``PROTO_STATUS`` becomes 0.
   * - 0x2C
     - ``INJECT``
     - RW
     - [0] armed, [3:1] word, [10:4] bit A, [17:11] bit B, [18] bit B enable.
       While armed, the next line-buffer row written has bit A (and bit B) of
       the stored word flipped, and armed then clears. If bit B equals bit A,
       that bit is flipped once. Bit numbers of 72 or more flip nothing.
   * - 0x30
     - ``ERRSRC_VALID``
     - W1C
     - Bit ``e`` is the valid bit of entry ``e``'s error-source record.
   * - 0x34
     - ``LOG_SELECT``
     - RW
     - [6:0] slot. A write copies that slot's record into ``LOG_DATA0`` to
       ``LOG_DATA3`` before the write completes.
   * - 0x38 to 0x44
     - ``LOG_DATA0`` to ``LOG_DATA3``
     - RO
     - Record bits [31:0], [63:32], [95:64] and [127:96] of the copy.
   * - 0x48
     - ``ERRSRC_SELECT``
     - RW
     - [4:0] entry. A write copies that entry's record into ``ERRSRC_DATA0``
       and ``ERRSRC_DATA1`` before the write completes.
   * - 0x4C, 0x50
     - ``ERRSRC_DATA0``, ``ERRSRC_DATA1``
     - RO
     - Record bits [31:0] and [45:32] of the copy.
   * - 0x54
     - ``SCRATCH``
     - RW
     - 32 bits with no function.

When hardware and software change a register in the same core cycle, these
rules decide:

- A write that clears a counter clears the old count but keeps the increments
  of that cycle.
- In ``PROTO_STATUS`` a new error wins over a write-1-to-clear of its bit. If
  the clear empties the register in that cycle, ``PROTO_FIRST`` takes the new
  error.
- In ``ERRSRC_VALID`` a new record wins over a clear of its bit.
- In ``INJECT`` a software write wins over the hardware clear of armed.

A record is copied whole in one core cycle, so the four data words always
belong to one record. If the log writes the selected slot in the cycle of the
copy, the copy is taken one cycle later and holds the new record. Software
detects an overwritten record by its record number. A slot that was never
written after power-up reads undefined data.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

Every transfer that is served is carried to the core domain by a request and
acknowledge handshake, and ``ahb_hreadyout`` stays low until it completes. A
transfer takes about 4 fabric cycles plus 4 core cycles. Outside resets, a
served transfer completes at most 8 fabric cycles plus 12 core cycles after
its address phase. IDLE and BUSY transfers and cycles with ``ahb_hsel`` low
complete with OKAY and no wait. ERROR is the usual two-cycle AHB-Lite response.
``ahb_hrdata`` is valid in the cycle that completes a read with OKAY, and is 0
after the fabric reset until the first read completes. A transfer that arrives
while the core domain leaves reset waits longer, as described in Resets.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 20 ns, both clocks running (in test mode, 8 cycles of the slower
       clock)
     - Every entry freed, containment clear, every register at 0 (``ID``,
       the ``ENTRIES`` field and the copy registers ``LOG_DATA0`` to
       ``LOG_DATA3``, ``ERRSRC_DATA0`` and ``ERRSRC_DATA1`` aside), credits
       returned afresh. The copy registers read undefined data until the next
       copy. Memory contents are kept. Line-buffer rows never reach a
       response, and consumer-log and error-source records written before the
       reset can still be copied out.
   * - ``ahb_hresetn``
     - 20 ns (10 fabric cycles), both clocks running (in test mode, 8
       cycles of the slower clock)
     - The fabric side returns to idle. Core state is kept.

A core reset of its minimum length holds the core in reset long enough for
the fabric side to see it and withdraw any request, and for the core to see
that withdrawal, so a request is never served after the core reset ends. A
fabric reset of its minimum length lets the core see the request withdrawn and
drop its acknowledge before the fabric side can send a new request.

While the core domain is in reset, ``rr_ready`` and ``wb_ready`` are low and
no credit is returned.

The fabric side sees ``core_rst_n`` through a two-stage synchronizer of its
own and answers ERROR to a served AHB transfer while it sees ``core_rst_n``
low. Every transfer whose address phase comes at the third rising edge of
``ahb_hclk`` after ``core_rst_n`` falls, or later while ``core_rst_n`` is still
low, ends with ERROR. A transfer whose request is already with the core when
the core reset starts either completes with OKAY (a write has taken effect)
or ends with ERROR (a write has not). A read that completes with OKAY returns
the register value.

After ``core_rst_n`` rises, the core domain stays in reset for a few more core
cycles. A transfer that finds ``core_rst_n`` high in this time is not answered
with ERROR. It is held with ``ahb_hreadyout`` low until the fabric side sees
the core domain out of reset, at most 6 fabric cycles after ``core_rst_n``
rises, and is then served normally. A transfer whose address phase comes at
the third rising edge of ``ahb_hclk`` after ``core_rst_n`` rises or later is
therefore served normally. One whose address phase comes earlier either ends
with ERROR or is served normally.

A fabric reset alone does not disturb core traffic. A transfer cut by it may
or may not have taken effect. The address phase of a transfer in the first
fabric cycle after ``ahb_hresetn`` rises is captured, and the transfer is
served once the rest of the fabric domain has left reset, with
``ahb_hreadyout`` low meanwhile. ``ahb_hreadyout`` is high and ``ahb_hresp``
low during a fabric reset.

When both resets are applied together at their minimum length, with
``core_rst_n`` rising no later than ``ahb_hresetn``, from any state, every
entry is free and usable, all ``ENTRIES`` credits are returned, and the first
register access after both end is served normally.

In test mode (``test_mode`` high) the reset synchronizers are bypassed, and
``core_rst_n`` and ``ahb_hresetn`` act directly as synchronous resets. In
this mode a transfer that meets a core reset either ends with ERROR or is
served after ``core_rst_n`` rises, and ``wb_ready`` rises at the first core
edge at which ``core_rst_n`` is high.
