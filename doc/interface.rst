Interface
=========

montbard_ft is the flow table of one 400 Gb/s port group. It takes a 104-bit five-tuple key on a valid/ready
request port and answers on a response port with the tag, three flags and a 12-bit flow index. It learns a key on
request. Software reaches configuration, counters, the table rows and the memory BIST through a 32-bit APB port, and
a tester reaches BIST and scan controls through a TAP. We give here what is seen at these ports and registers, fully
enough for the testbench to check it. How the block does it is in the Specification.

Ports
-----

Every input is sampled and every output changes on the rising edge of the clock named, except the TAP's output
pair, which changes on the falling edge of ``tap_tck``. The edge column gives the side of the block where the pin is.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 8 46

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.125 GHz (0.889 ns)
   * - ``rst_n``
     - in
     - 1
     - any
     - south
     - core reset, active low, asynchronous at the pin, synchronized inside
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - west
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - west
     - the block accepts at this edge; driven from registers, never from ``req_valid``
   * - ``req_key``
     - in
     - 104
     - ``clk``
     - west
     - key, see Key and hash
   * - ``req_tag``
     - in
     - 16
     - ``clk``
     - west
     - returned unchanged in the response, need not be unique
   * - ``req_learn``
     - in
     - 1
     - ``clk``
     - west
     - 0 lookup, 1 lookup-and-learn
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - east
     - one response in this cycle; there is no back-pressure
   * - ``rsp_tag``
     - out
     - 16
     - ``clk``
     - east
     - tag of the request answered
   * - ``rsp_hit``
     - out
     - 1
     - ``clk``
     - east
     - the key was found
   * - ``rsp_learned``
     - out
     - 1
     - ``clk``
     - east
     - the key was stored by this request
   * - ``rsp_full``
     - out
     - 1
     - ``clk``
     - east
     - a learn found no free place
   * - ``rsp_index``
     - out
     - 12
     - ``clk``
     - east
     - flow index of the entry
   * - ``apb_pclk``
     - in
     - 1
     -
     - south
     - APB clock, 250 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - any
     - south
     - APB reset, active low, synchronized inside
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - south
     - APB3 transfer control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - south
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - south
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - south
     - the transfer ends at this edge
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - south
     - the transfer failed, valid with ``apb_pready``
   * - ``tap_tck``
     - in
     - 1
     -
     - south
     - test clock, 50 MHz, asynchronous to the others
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - ``tap_tck``
     - south
     - IEEE 1149.1 mode select and data in, sampled on the rising edge
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - 1 each
     - ``tap_tck``
     - south
     - data out and its enable, changed on the falling edge
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in the scan modes
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 1 in scan shift
   * - ``scan_in``
     - in
     - 24
     - ``clk`` (shift)
     - south
     - chain inputs, one per chain
   * - ``scan_out``
     - out
     - 24
     - ``clk`` (shift)
     - south
     - chain outputs

There is no TAP reset pin. In the RTL ``scan_in`` is unused and ``scan_out`` is 0; the chains exist only in the
stitched netlist.

Key and hash
------------

The key is ``{src_addr[31:0], dst_addr[31:0], src_port[15:0], dst_port[15:0], protocol[7:0]}``, so the source
address is in bits 103:72 and the protocol in bits 7:0. The block does not interpret the fields.

Each key has one candidate bucket in each of the four sub-tables. Sub-table t (0 to 3) uses the 128-bit seed S_t,
of which bits 110:0 take part. Bit i of its 8-bit bucket number is

    bucket_t[i] = XOR over j = 0..103 of (key[j] AND S_t[103 + i - j]),   i = 0..7

The reset seeds and one worked example follow. The example key is 10.0.0.1 port 1234 to 192.168.1.2 port 80,
protocol 6, which is ``104'ha000001c0a8010204d2005006``.

.. list-table::
   :header-rows: 1

   * - t
     - reset value of S_t
     - bucket of the example key
     - bucket of key 1
   * - 0
     - ``128'h6d5a56da_255b0ec2_4167253d_43a38fb0``
     - ``8'h40``
     - ``8'had``
   * - 1
     - ``128'hd0ca2bcb_ae7b30b4_77cb2da3_8030f20c``
     - ``8'h43``
     - ``8'h57``
   * - 2
     - ``128'h9e3779b9_7f4a7c15_f39cc060_5cedc834``
     - ``8'hc0``
     - ``8'hf3``
   * - 3
     - ``128'hb7e15162_8aed2a6a_bf715880_9cf4f3c7``
     - ``8'hda``
     - ``8'ha2``

The flow index names the place of an entry. A main-table entry in sub-table t, bucket b, way w has index
``{1'b0, t[1:0], b[7:0], w}``; chain-bank entry e has index ``{1'b1, 3'b000, e[7:0]}``.

Requests and responses
----------------------

A request is accepted at a rising edge of ``clk`` where ``req_valid`` and ``req_ready`` are both high. Key, tag and
opcode are sampled at that edge only. Between requests they may carry any value, X included, with no effect at the
ports. ``req_ready`` comes from registers and does not depend on ``req_valid`` in the same cycle. An accepted
request is never held and never dropped, except by a core reset.

Every response is one cycle of ``rsp_valid``. While ``rsp_valid`` is low, the other response outputs are 0. There is
at most one response a cycle, and every accepted request gets exactly one.

Latency and order
~~~~~~~~~~~~~~~~~

A request accepted at edge n that the pipeline resolves has ``rsp_valid`` high at edge n+7, exactly. These are

- a hit in the main table, or on a learn of the same key that is placed but perhaps not yet written;
- a miss whose chain is empty (the chain head of its sub-table 0 bucket is not valid), unless an earlier request of
  its key still waits for the walker (section Requests that meet), which can happen after a seed change;
- a learn that is placed in the main table or spilled to the chain bank without a walk;
- a learn that finds no free place, when its chain is empty.

These responses come out in acceptance order. The testbench's latency run measures 7 cycles, the largest over 1,078
main-table hits. Every other request goes to the chain walker and is answered later, by tag, in a cycle that no
7-cycle response uses. A walker response never delays a 7-cycle response. With nothing else in flight, a walker
response that read k chain entries comes 7 + 2k + 3 cycles after acceptance, as measured by the testbench's chain
run. Each chain entry read adds exactly two cycles. A learn whose walk misses is sent through the pipeline once more,
and its response comes seven cycles after it re-enters, at the earliest.

Outcomes
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - request and outcome
     - ``rsp_hit``
     - ``rsp_learned``
     - ``rsp_full``
     - ``rsp_index``
   * - lookup or learn, key found in the main table, in a placed learn, or in the chain
     - 1
     - 0
     - 0
     - place of the entry
   * - lookup, key not found
     - 0
     - 0
     - 0
     - 0
   * - learn, placed in the main table
     - 0
     - 1
     - 0
     - the new main-table place
   * - learn, spilled to the chain bank
     - 0
     - 1
     - 0
     - ``{1'b1, 3'b000, e}``
   * - learn, all four candidate buckets and the chain bank full
     - 0
     - 0
     - 1
     - 0

A learn is placed in the candidate bucket with the fewest valid entries. Ties go to the lowest sub-table, and within
the bucket the lowest free way is taken. When all four buckets are full, the learn spills to the lowest free
chain-bank entry, which becomes the new head of the chain of its sub-table 0 bucket. Nothing is written for a
lookup, for a learn that hits, or for a full response.

The table behaves as if the requests were applied one at a time in the order of their responses. A reference model
that does so, with the placement rule above, gives every response's flags and index. For requests that do not walk
the chain, that order is the acceptance order.

Acceptance and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~

``req_ready`` is low

- while the core is in reset, and after it until the table clear that follows the reset ends, which sets
  ``STATUS.init_done`` 262 ``clk`` cycles after ``rst_n`` rises;
- while ``CTRL.enable`` is 0, ``CTRL.pause`` is 1, the SCAN_CTRL request hold is 1, the SCAN_CTRL clock-gate force is
  1, or ``test_mode`` is 1;
- from the cycle after a clear, BIST or indirect access command reaches the core until that command ends;
- while the window reservation is reached (counted in ``CNT_WINDOW_STALLS``);
- for one cycle for each bubble: a write slot for a placed learn whose write has waited 8 cycles at the head of the
  write queue, a replay entering the pipeline, or a walker response that has found no free response cycle for 3
  cycles.

With no learns and no chain walks, ``req_ready`` stays high and the block accepts one request every cycle; the
testbench's lookup_rate run measures 1,000 per thousand. Each placed learn costs at most one bubble, so one learn in
every 16 lookups gives at least 16/17 of the cycles from an empty table; the testbench's workload run measures 941
per thousand. At most ``WINDOW_DEPTH`` + 1 accepted requests are unanswered at any time, and ``STATUS.window_used``
never exceeds ``WINDOW_DEPTH``.

Requests that meet
------------------

Requests can meet on one key, one bucket, one sub-table 0 row, the chain of one bucket, or the window. The outcome
is the same at every spacing between them, and the same whether the earlier learn has been written to its macro or
not. Where the order of two responses is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - learns of one key, back to back or at any spacing
     - The first learns it. Every later request of that key, lookup or learn, hits at the same index with
       ``rsp_learned`` 0. The key is never stored twice.
   * - learns of different keys that share one or more candidate buckets
     - Each is placed by the placement rule with every earlier placement counted, in acceptance order. Each takes
       its own way or chain entry. No entry is overwritten, and every learned key is found afterwards at its
       reported index.
   * - spills into one chain, back to back
     - Each takes the lowest free entry at its turn, so consecutive spills take different entries. The newest is the
       head, and each points at the one before.
   * - a learn into sub-table 0 way 0 of bucket b, and a spill of another key whose sub-table 0 bucket is b, in either
       order
     - Both are kept. Lookups find the learned key at ``{0, 2'b00, b, 0}`` and the spilled key in the chain.
   * - a learn, or a lookup, of a key behind a walk of the same key
     - It waits behind the walk and is answered after it. If the earlier request found or learned the key, the later
       one hits at that index without a walk. Otherwise it walks the chain itself, and a learn that misses is placed
       once.
   * - requests queued behind a learn of the same key that went to the walker
     - Each hits at the index that the learn reports, in queue order after the learn's response. If the learn got
       ``rsp_full``, each later request is resolved alone (a later learn may then be full too).
   * - a request of a key that hits in the main table, or on a placed learn, while an older request of the same key
       waits for the walker
     - It responds in 7 cycles and may overtake the older one; the order of the two responses is free. Both report
       the same index.
   * - a 7-cycle response and a walker response due in the same cycle
     - The 7-cycle response goes out; the walker response takes the next free cycle.
   * - window reservation reached
     - ``req_ready`` falls before the window can overflow. No request is lost, held or answered differently.
   * - ``CTRL.enable`` cleared, or ``CTRL.pause`` set, in mid-traffic
     - Acceptance stops once the write reaches the core. Requests already accepted finish normally.
   * - indirect access in mid-traffic
     - Acceptance stops; requests in flight finish and their placements are written. Then the one row is read or
       written and acceptance resumes. Requests accepted before the command's setup cycle see the table before it.
       Those accepted after its transfer ends see it after, provided the ``clk`` period is at most 1.5 ``apb_pclk``
       periods (as at the stated clocks). With a slower ``clk`` this holds from the third ``clk`` edge after the
       transfer ends. For requests accepted in between, the order is free.
   * - ``CTRL.clear`` in mid-traffic
     - As for an indirect access. Requests accepted before the clear are answered normally, and the clear then
       erases every entry, theirs included. Counters are kept.
   * - BIST started in mid-traffic
     - A start is taken only while ``CTRL.enable`` is 0 or the SCAN_CTRL request hold is 1. BIST then waits until
       the requests in flight have finished, runs, and ends with a table clear.
   * - several commands pending
     - They run one at a time in the order clear, BIST, indirect access.
   * - seed write while ``CTRL.enable`` is 1
     - Ignored, with ``apb_pslverr``. Entries learned under other seeds are not moved; software clears the table
       after changing seeds.
   * - counter increment and ``CTRL.counter_clear`` in the same cycle
     - The counter reads 0 or 1 afterwards; either is correct.

APB
---

The port is APB3 on ``apb_pclk``. The APB side takes the command in the first cycle in which ``apb_psel`` is high
while it is idle: out of reset and with no earlier command busy. It holds ``apb_pready`` low until the core answers,
so every transfer has wait states. A transfer ends at the edge where ``apb_pready`` is high, with ``apb_prdata``
(reads) and ``apb_pslverr`` valid there. ``apb_prdata`` is 0 on an error and is not defined on a write.

An isolated transfer takes 5 ``apb_pclk`` cycles, the setup cycle and 4 access cycles. Back to back, a transfer
takes 7, because its command waits until the previous one's handshake has closed. For verification, every transfer
ends within 16 ``apb_pclk`` cycles of its setup phase, once the APB side is out of reset. These counts are for the
stated clocks. The handshake makes no assumption on the ratio of ``clk`` to ``apb_pclk``: with a slower core clock
every transfer still returns its own data, only later.

A transfer ends with ``apb_pslverr`` high, and changes no register but ``ENTRY_CMD.error``, when

- its address is not in the map below;
- it writes ``STATUS``, a counter or ``BIST_STATUS``;
- it writes a seed while ``CTRL.enable`` is 1;
- it writes ``ENTRY_SEL``, ``ENTRY_DATA0`` to ``ENTRY_DATA3`` or ``ENTRY_CMD`` while ``STATUS.entry_busy`` is 1;
- it writes ``ENTRY_CMD`` with a value other than 1 or 2;
- it writes 1 or 2 to ``ENTRY_CMD`` while ``ENTRY_SEL.macro`` is above 8, which sets ``ENTRY_CMD.error``;
- it starts BIST while neither ``CTRL.enable`` is 0 nor the SCAN_CTRL request hold is 1, or while BIST is pending or
  running (the start is ignored);
- the core is in reset, or the APB side has not yet seen its reset end.

A write of ``BIST_CTRL`` with bit 0 at 0 is ignored without an error. A ``CTRL`` write with clear at 1 while a
clear is pending or running ends without an error and starts no second clear, and its other fields are written.

Register map
~~~~~~~~~~~~

All registers are in the core domain and take their reset values from the core reset. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - CTRL
     - RW
     - [0] enable (0); [1] pause (0); [2] clear, write 1 to start a table clear, reads 1 while any clear is pending
       or running, as ``STATUS.clearing``; [3] counter_clear, write 1 to clear every counter, reads 0
   * - 0x004
     - STATUS
     - RO
     - [0] init_done; [1] clearing; [2] bist_running; [3] idle, the pipeline S0 to S6, the window and the walker
       empty, whether or not requests are being accepted; [4] entry_busy; [5] accepting (``req_ready``); [13:8]
       window_used; [24:16] chain_free, 0 to 256 (256 after the clear)
   * - 0x010 + 0x10 t + 4 i
     - SEED\ *t*\ _\ *i*
     - RW
     - bits 32i+31:32i of S_t, t and i 0 to 3 (the reset seeds above); all 32 bits are kept, and bits 127:111
       of a seed do not take part in the hash
   * - 0x080
     - CNT_LOOKUPS
     - RO
     - accepted requests of both opcodes; a replay is not counted again (0)
   * - 0x084
     - CNT_HITS
     - RO
     - responses with ``rsp_hit`` (0)
   * - 0x088
     - CNT_LEARNS
     - RO
     - responses with ``rsp_learned`` (0)
   * - 0x08C
     - CNT_SPILLS
     - RO
     - learns placed in the chain bank (0)
   * - 0x090
     - CNT_FULLS
     - RO
     - responses with ``rsp_full`` (0)
   * - 0x094
     - CNT_CHAIN_STEPS
     - RO
     - chain-bank entries read by the walker (0)
   * - 0x098
     - CNT_WINDOW_STALLS
     - RO
     - cycles with ``req_ready`` low because of the window reservation (0)
   * - 0x100
     - ENTRY_SEL
     - RW
     - [3:0] macro, 2t+w for the main table and 8 for the chain bank (0); [15:8] row (0)
   * - 0x104 to 0x110
     - ENTRY_DATA0 to ENTRY_DATA3
     - RW
     - ENTRY_DATA\ *i* is row bits 32i+31:32i (0); a read command loads all four
   * - 0x114
     - ENTRY_CMD
     - W, R
     - write 1 to read the selected row, 2 to write it; read [0] busy (0), [1] error (0), set when a command
       was refused for a macro above 8 and cleared by the next command taken
   * - 0x180
     - BIST_CTRL
     - W
     - write [0] = 1 to start BIST; reads 0
   * - 0x184
     - BIST_STATUS
     - RO
     - [0] done (0), kept until the next start or core reset; [1] running (0); [2] pass, done with no fail bit (0);
       [24:16] fail, bit 2t+w for sub-table t way w and bit 8 for the chain bank (0)

Counters are 32 bits wide and saturate at ``32'hffffffff``. A counter read while requests are in flight may lag the
ports by a few cycles; once ``STATUS.idle`` is 1 it is exact.

Rows and indirect access
~~~~~~~~~~~~~~~~~~~~~~~~

A main-table row holds the key in bits 103:0 and its valid bit in bit 104. A row of sub-table 0 way 0 also holds the
chain head of its bucket, valid in bit 105 and entry number in bits 113:106. A chain-bank row holds the key in bits
103:0, valid in 104, next valid in 105 and the next entry in 113:106. Every other bit has no effect. The block
writes it 0, and an indirect write stores it as given.

An indirect command waits until the block is quiet, then reads or writes the whole row, and ``ENTRY_CMD.busy``
falls. ``STATUS.entry_busy`` and ``ENTRY_CMD.busy`` stay high through the cycle in which the command completes. A
write replaces every bit, so software that changes a key in sub-table 0 way 0 writes back the head bits it read. A
write to the chain bank frees or takes that entry's place in the free list from the bit 104 written. The walker
compares only entries whose valid bit is 1 and follows the next pointer while next valid is 1, so software unlinks
an aged chain entry by rewriting the row that points to it. It does so before it writes the entry with valid 0,
since that write frees the entry for the next spill.

BIST
~~~~

BIST runs March C- with a solid and a checkerboard background on all nine macros at once, at the core clock, and
ends with a table clear. It erases the table. ``BIST_STATUS.done`` rises at most 20,000 ``clk`` cycles after the start
has reached the core and the block is quiet; the Specification, section BIST, gives the count and the testbench's
measurement. A macro with a faulty bit sets its own fail bit.

TAP
---

The controller is the 16-state controller of IEEE 1149.1. The instruction register is 4 bits, captures ``4'b0001``,
and is shifted least significant bit first, as is every data register. ``tap_tdo`` and ``tap_tdo_en`` change on the
falling edge of ``tap_tck``. ``tap_tdo_en`` is high in Shift-DR and Shift-IR only, and ``tap_tdo`` is not defined
while it is low. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``4'b0001``
     - IDCODE
     - 32 bits, ``{version[3:0], 16'h4d46, manufacturer[10:0], 1'b1}``. Version and manufacturer are programmable
       in metal (Specification, section Identification code). This revision reads ``32'h14d46001``: revision A,
       version 1, manufacturer 0.
   * - ``4'b1000``
     - BIST_CTRL
     - 12 bits, below
   * - ``4'b1001``
     - SCAN_CTRL
     - 24 bits, below
   * - ``4'b1111`` and every other code
     - BYPASS
     - 1 bit, captures 0

The block has no boundary register, so the codes that other devices use for boundary-scan instructions select BYPASS.

.. list-table:: BIST_CTRL
   :header-rows: 1

   * - bits
     - Capture-DR
     - Update-DR
   * - 0
     - 0
     - 1 starts BIST, under the same rule as an APB start
   * - 1
     - done
     - ignored
   * - 2
     - running
     - ignored
   * - 11:3
     - fail[8:0], as in ``BIST_STATUS``
     - ignored

.. list-table:: SCAN_CTRL
   :header-rows: 1

   * - bits
     - Capture-DR
     - Update-DR
   * - 0
     - request hold, as held in the TAP
     - request hold: 1 holds ``req_ready`` low and allows a BIST start
   * - 1
     - clock-gate force, as held in the TAP
     - clock-gate force: 1 clocks every gated register group in every cycle and holds ``req_ready`` low; set it
       only while ``STATUS.idle`` is 1 with acceptance stopped
   * - 2
     - ``test_mode`` pin
     - ignored
   * - 3
     - ``scan_en`` pin
     - ignored
   * - 8:4
     - chain count, 24
     - ignored
   * - 19:9
     - length of the longest scan chain, 530 flops in this layout; the final layout check holds it to the
       stitched chains
     - ignored
   * - 23:20
     - 0
     - ignored

A BIST start and every SCAN_CTRL update reach the core as an event through a synchronizer, a few ``clk`` cycles
after Update-DR, and only when the controller goes on from Update-DR to Run-Test/Idle (TMS low). A TMS reset that
passes through Update-DR from Exit1-DR or Exit2-DR therefore starts nothing and loads nothing. The core loads the
two SCAN_CTRL bits on that event; they are cleared by the core reset and by nothing else. Status captured by the TAP
(done, running, fail, the pins) is at most three ``tap_tck`` cycles old. The fail bits are synchronized one by one,
so a capture taken while BIST runs may mix old and new bits. They are consistent once done reads 1.

The clock-gate force is for debug of the clock network. APB, indirect access and BIST work with it set. It must be
set only while ``STATUS.idle`` is 1, with ``CTRL.enable`` at 0 or ``CTRL.pause`` at 1, and no request is accepted
until it is cleared again.

Resets
------

Each of the three resets acts on its own domain. Every flop is resetless, so a reset acts only while its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - clocks that must run
   * - ``rst_n`` low
     - 32 ``clk`` cycles and 6 ``apb_pclk`` cycles, whichever is longer (28.4 ns at the stated periods)
     - ``clk`` and ``apb_pclk``
   * - ``apb_presetn`` low
     - 4 ``apb_pclk`` cycles
     - ``apb_pclk``
   * - TAP reset
     - 5 rising edges of ``tap_tck`` with ``tap_tms`` high; the controller is in Test-Logic-Reset from the fifth,
       from any state
     - ``tap_tck``

The Specification, section Resets, derives these lengths.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 16 28 28 28

   * - ports
     - ``rst_n`` alone
     - ``apb_presetn`` alone
     - TAP reset alone
   * - request
     - ``req_ready`` low after the second ``clk`` edge after ``rst_n`` falls, until the clear after the reset has
       ended and ``CTRL.enable`` is set again
     - no effect
     - no effect
   * - response
     - Requests not yet answered are dropped. A response may still appear in the first three cycles after ``rst_n``
       falls and is then correct; none appears after that until a new request is accepted.
     - no effect
     - no effect
   * - registers and table
     - every register to its reset value, the table and free list cleared by the clear that follows, BIST stopped,
       a pending command dropped
     - no effect
     - no effect
   * - APB
     - A transfer in progress ends, normally or with ``apb_pslverr``; its write may be lost. A read that ends
       normally returns the data read before the reset, never cleared data. Every transfer then ends with
       ``apb_pslverr`` until the APB side has seen the core reset end.
     - The transfer in progress is abandoned and ``apb_pready`` stays low while the APB side is in reset. A command
       already passed to the core completes there exactly once and its answer is dropped; a new transfer waits for
       it to close.
     - no effect
   * - TAP
     - no effect on the controller; the core copies of the SCAN_CTRL bits are cleared
     - no effect
     - Test-Logic-Reset, IDCODE selected, SCAN_CTRL bits held in the TAP cleared, ``tap_tdo_en`` low. The core is
       not touched, and no event reaches it.

No reset acts on ``test_mode``, ``scan_en`` or the scan chains.

Resets together
~~~~~~~~~~~~~~~

Any two or all three resets may overlap in any order. Each part then behaves as its own reset leaves it, and after
``rst_n`` and ``apb_presetn`` together the first transfer that ends normally sees every register at its reset value.
A TAP event whose Update-DR falls during a core reset, or less than one ``tap_tck`` cycle before its end, is
ignored, and one that reaches the core in its first three ``clk`` cycles after the reset may be lost. The TAP need
not be reset before ``rst_n`` is released. A level left high by the TAP's power-up state is ignored, because the
core acts only on a rise after it has seen the level low since its reset ended, so the core's copies of the
SCAN_CTRL bits keep their reset values. The TAP must be reset by TMS before ``tap_tck`` is used for anything else,
since an unreset controller can pass through any state once the clock runs.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A request offered in the first cycle after ``rst_n`` rises waits with ``req_valid`` high until ``req_ready``
  rises, and is then answered as in an empty table.
- An APB transfer started in the first cycle after ``apb_presetn`` or ``rst_n`` rises waits with ``apb_pready`` low
  until the APB side is out of reset, or ends with ``apb_pslverr`` while the core reset is still seen. It never
  returns the answer of an older command.
- An indirect command written during the clear that follows a core reset runs after the clear, so its write is kept.
- A TAP instruction shifted right after Test-Logic-Reset works normally.

Test pins
---------

In functional use ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` high the block accepts no request. With
``scan_en`` high no macro is enabled. Both pins are static: ``test_mode`` changes only between modes, and ``scan_en``
only between shift and capture, 4 ns after a rising edge of the shift clocks, settling before the next rising edge.
The block asks no hold time of either. In scan shift every clock runs at 10 ns from one source, and each chain
``scan_in[i]`` to ``scan_out[i]`` shifts once a cycle; the chain lengths differ by at most one. The Test access
notes and the description that ``make views`` writes give the chain order, the inversions and the clocks of each
chain.

Scan shift overwrites every flop, so ``rst_n`` must be applied after the scan modes, before functional use or BIST.
