Specification
=============

montbard_ft is the flow table of a router line-card forwarding chip, one instance per 400 Gb/s port group. It is a
d-left hashed table of four sub-tables, each of 256 buckets of two ways, with a chain bank of 256 entries for keys
that find all four of their buckets full. Each way of each sub-table is one 256x128 single-port macro, and so is the
chain bank: nine macros in all. A seven-stage pipeline takes one request a cycle and answers a main-table hit exactly
seven cycles after it was accepted. An in-flight window keeps learns that are decided but not yet written visible to
the requests behind them, and holds the requests that wait for the chain walker. The block is implemented flat in
ASAP7 at 1.125 GHz, about 46,000 standard cells, with full scan, clock gating, memory BIST and a TAP.

What is seen at the ports and registers, and the outcome wherever requests meet, is in the Interface. Here we give
how the block produces it.

Function
--------

A request carries a key, a tag and an opcode. The four hash units give the key one bucket in each sub-table, and the
eight ways of those buckets are read and compared at once. A key found in a main-table way, in the window or in the
chain answers a hit with the entry's flow index. A lookup that misses answers a miss. A learn that misses is placed
in the least-loaded candidate bucket, ties to the lowest sub-table and then to the lowest free way. When all four
buckets are full it spills to the lowest free chain-bank entry, which becomes the head of the chain of its sub-table
0 bucket. With the chain bank full as well it answers table-full and writes nothing.

Throughput is one request a cycle without learns and chain walks. A placed learn costs at most one bubble at the
input, so one learn in 16 lookups gives 16/17 = 0.94 a cycle from an empty table, where no learn spills. A port
group needs 595 Mpps, which is 0.53 a cycle at 1.125 GHz.

Hash
----

Each hash unit is a Toeplitz hash of the 104-bit key with its own 128-bit seed S_t, of which bits 110:0 are used:

    bucket_t[i] = XOR over j = 0..103 of (key[j] AND S_t[103 + i - j]),   i = 0..7

Each output bit is an AND-XOR tree of 104 inputs, seven levels of two-input XOR. The key fans out to 32 trees, so the
S0 key register is copied once per hash unit when the path binds. The seeds are registers of the core domain, written
over APB only while ``CTRL.enable`` is 0. Walks accepted before the write can still be in flight, however, and a
walk's replay re-enters S0 and is hashed again with the new seeds. A request accepted after the write can therefore
find its bucket without a chain while an older request of its key still waits for the walker, and it still waits
behind that request (bench ``walker`` run). The reset seeds and a worked example are in the Interface, section Key and
hash.

Entry and index formats
-----------------------

The macros are single-port and have no write mask, so every write is of a whole row.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - bits 103:0
     - 104
     - 105
     - 113:106
     - 127:114
   * - sub-table t way w, t 0 to 3, w 0 to 1
     - ``u_table<t>_way<w>``
     - key
     - valid
     - head valid (t = 0, w = 0 only, else 0)
     - head entry (t = 0, w = 0 only, else 0)
     - 0
   * - chain bank
     - ``u_chain``
     - key
     - valid
     - next valid
     - next entry
     - 0

The flow index is ``{1'b0, t[1:0], bucket[7:0], w}`` for a main-table entry and ``{1'b1, 3'b000, entry[7:0]}`` for a
chain entry. Each macro sits behind a wrapper (``ft_ram_wrap``) that holds the maintenance and BIST multiplexers on
its address, control and write data, the BIST compare and its sticky fail bit, and forces chip and write enable low
while ``scan_en`` is high. The read registers are pipeline registers beside the wrapper, not part of it. The kit's
simulation model ORs write data into the old row; our model of the macro writes the data as given and keeps the
kit's read-before-write, and the design never uses read data in the cycle after an edge where chip enable was low.

Pipeline
--------

A request accepted at rising edge n is in the S0 register from edge n, and the receiver samples its response at edge
n+7.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - stage
     - register at
     - work in the cycle before the edge
   * - S0 input
     - n
     - none; ``req_*`` go straight into flops at the west edge. The ready register, bubbles and replay injection are
       here.
   * - S1 hash
     - n+1
     - four hash units give an 8-bit bucket each
   * - S2 issue
     - n+2, the macros sample
     - index, write-slot and maintenance multiplexers to the address and control pins of the eight main macros
   * - S3 read
     - n+3
     - macro read data into the read register beside each macro
   * - S4 compare
     - n+4
     - eight 104-bit way comparators, one in each channel; key match against every live window entry; occupancy
       and head correction from the window as it stood at edge n+3
   * - S5 resolve
     - n+5
     - repeat of the key match and correction against the entry allocated at edge n+4; hit select; flow index;
       placement, spill or full; window allocation and row image; hand-off to the walker; counter pulses
   * - S6 respond
     - n+6
     - response register at the east edge; a walker response takes any cycle that S5 leaves empty

Priority at S5 is fixed. A hit in a main-table way, or a key match with a placed or written window entry, answers a
hit. Failing that, a key match with a waiting, walking or replaying entry sends the request to the walker queue
behind it. Failing that, a valid corrected chain head sends a miss to the walker, and otherwise the request is
resolved at S5: a lookup misses and a learn is placed, spilled or answered full. A replayed learn is marked
chain-checked and skips the chain test.

Window
------

The window holds every request that has passed S5 without finishing: placements and spills that are decided but not
yet written or not yet retired, and requests waiting for the walker. It has ``WINDOW_DEPTH`` entries.

.. list-table:: Window entry
   :header-rows: 1
   :widths: 22 12 66

   * - field
     - bits
     - meaning
   * - state
     - 3
     - free, waiting (WAIT), walking (WALK), replaying (REPLAY), placed (PLACED), written (WRITTEN)
   * - key, tag, learn
     - 121
     - the request
   * - kind
     - 1
     - placement in the main table, or spill to the chain bank
   * - target
     - 11
     - macro and row of a main-table placement, or the sub-table 0 bucket of a spill
   * - link
     - 9
     - the chain entry of a spill, or the corrected chain head that a waiting request walks from
   * - row key, row link
     - 113
     - the key and head of the whole row to write, merged for sub-table 0 way 0
   * - location
     - 12
     - a flow index, set when a learn of the same key is placed while this entry waits
   * - flags
     - 5
     - main write pending, chain write pending, written one edge ago, newest spill of its bucket, location found

The window does four things.

- Hit. A later request whose key matches a placed or written entry hits at that entry's index. One whose key
  matches only a waiting, walking or replaying entry joins the walker queue behind it, so requests of one key that
  miss finish in order. A request that hits in the main table or on a placed entry answers in seven cycles even when
  an older request of its key waits.
- Correction. A later request's candidate rows are corrected by every live entry that targets them. A placement
  marks its way valid, and a spill's new head replaces the head read from sub-table 0. Only the newest spill of a
  bucket keeps its head flag, so the newest head wins. Marking is idempotent, so an entry that has been written and
  is also read from the macro counts once.
- Previous-entry repeat. S4 sees the window as it stood one edge earlier, so S5 repeats the key match and the
  correction against the entry allocated at the edge before. Without it the request right behind a placement would
  miss the key or take the same last free way.
- Merged rows. A placement into ``u_table0_way0`` and a spill that changes the head of the same row both write that
  row. Each entry that targets such a row carries the whole merged row: key and valid from the newest placement in
  that way and the head from the newest spill of that bucket, each taken from the window (including the repeat) at
  allocation, else from the corrected read.

An entry moves through its states as follows.

- A placement is allocated PLACED. It becomes WRITTEN at the edge where its main-table write is done, and for a spill
  its chain-bank write as well. It stays live for two more edges and is then freed. By then every request that issued
  its read before the write has left S5.
- A request for the walker is allocated WAIT, becomes WALK when the walker takes it, and is freed when the walker's
  response goes out.
- A learn whose walk misses becomes REPLAY and keeps its own entry through the pipeline. At S5 it becomes PLACED, like
  any placement, or is freed if it hits or answers full.

A spill's entry carries two writes, the chain entry through the walker's port and the merged head row through a main
write slot.

Reservation
~~~~~~~~~~~

Every new request between the input and S5 may need an entry. ``req_ready`` is a register, loaded at each edge with

    used entries + entry allocated at this edge + new requests in S0 to S4 + ``req_ready`` + 1 <= ``WINDOW_DEPTH``

A replay is not a new request, since it keeps its own entry. With the pipeline full and no allocation the terms other
than the used entries come to 5 + 1 + 1 = 7. The window can therefore never overflow, whatever each request turns out
to need. Cycles in which this rule holds ``req_ready`` low are counted in ``CNT_WINDOW_STALLS``.

Write slots
-----------

A main-table write needs an S2 cycle with no read, because a request reads all eight macros. Placements are written
in allocation order, one a slot, over one write bus shared by the eight main macros. A write is issued at S2 in every
cycle in which S1 holds no request. When the write at the head of the queue has waited 8 cycles, it asks for a
bubble: ``req_ready`` drops at the next edge, and the write lands about 4 edges later, at most 12 cycles after it
became the head. An accepted request is never held, so the seven-cycle latency holds for every request the pipeline
resolves.

The write data comes from a register that is loaded from the queue ahead of the slot. Selecting the row image and
driving the 128-bit bus to the eight macros in one cycle missed timing at the first placement (runs record First
placement).

Chain-bank writes go through the walker's port. A pending chain write always takes the port and the walker's read
waits a cycle, so a walk never reads an entry whose write is still pending.

Chain walks and replay
----------------------

A request that misses in all eight ways and in the window, and whose corrected chain head is valid, is handed from
S5 to the walker and waits in the window. The pipeline goes on. The walker sits beside ``u_chain`` in the chain
channel and takes waiting requests one at a time, in allocation order, from a queue of window slots.

- Before it takes a request, the walker checks the entry's location field. If a learn of the same key has been
  placed meanwhile, the request answers a hit there without a walk. The check also catches a request that joined the
  queue in the cycle of that placement.
- One chain step is two cycles. ``u_chain`` samples the address at edge e and its read data is registered at e+1.
  In the second cycle the registered row goes through a full 104-bit compare with its valid bit, and the next
  pointer is selected back to the address pins for edge e+2.
- A walk that finds the key answers a hit with the chain entry's index.
- A walk that reaches an entry with next valid 0 misses. A lookup answers a miss. A learn is replayed once through
  the pipeline, marked chain-checked, so that its placement is decided at S5 on a fresh read of its four buckets; it
  is then placed, spilled or answered full like any learn. When it is placed or spilled, every waiting entry with the
  same key gets its location.
- The walker finishes a request, including its replay, before it takes the next. This keeps same-key requests in
  order and stores a key once.
- The walker takes one entry at a time, in allocation order. The compare drives the next address to ``u_chain``
  directly, with no register between.
- A walker response goes out at the first edge at which S5 has no response for S6. After 3 cycles without one it
  asks for a bubble, which reaches S6 about 6 edges later.
- A replay always enters S0 through a bubble of its own. When a write bubble or a response bubble is asked for in the
  same cycle, that one is made first.

The latency of a walked response that these rules give is in the Interface, section Latency and order.

Free bitmap
-----------

A 256-bit bitmap in flops marks the free chain-bank entries. The search for the lowest free entry is kept one
allocation ahead: a register holds the next free entry, and the priority search runs over the bitmap with that entry
already taken out. The search is split over two stages, since one 256-bit search in a cycle missed timing at the first
placement. Spills can therefore be placed in consecutive cycles. The bitmap is set to all free at
the end of every clear. An indirect write to the chain bank sets or clears its entry's bit from the written bit 104.
``STATUS.chain_free`` is the count of free entries.

Software access and quiesce
---------------------------

The registers live in the core domain. The APB side (``apb_pclk``) latches address, write data and direction from the
first cycle of a transfer, raises a request level and holds ``apb_pready`` low. The core side passes the request
through a two-flop synchronizer, performs the access in the register file in one cycle, holds the read data and error,
and raises an acknowledge. The APB side synchronizes the acknowledge, ends the transfer, and drops the request; the
core drops the acknowledge when it sees the request low. A busy flag on the APB side is set when the request rises and
cleared when the acknowledge falls. ``apb_presetn`` does not clear it, only the synchronized core reset does. A command
aborted by an APB reset therefore finishes all four phases and its answer is dropped, and a new transfer waits with
``apb_pready`` low while busy is set. While the APB side sees the core in reset, it ends every transfer at once with
``apb_pslverr``.

An isolated transfer spends its setup cycle and then the access cycles: the request through the core's synchronizer,
the one-cycle access, and the acknowledge through the APB side's synchronizer. The next command waits until busy has
cleared, that is until the acknowledge has fallen, so back-to-back transfers take two cycles more. The Interface,
section APB, gives the counts.

The core side's read data register is loaded only by an access, and the core reset does not clear it. The crossing
model found (counterexample C1, Protocol models) that a read acknowledged just before a core reset otherwise ends on
the APB side with cleared data and no error, because its acknowledge reaches the APB side ahead of the reset.

Indirect access, clear and BIST share one quiesce condition: acceptance held off for 4 cycles, S0 to S6 empty, the
window empty, the walker idle, and no clear or BIST running. A pending command holds acceptance off from the next
cycle and starts when the condition holds. With several pending, they run in the order clear, BIST, indirect access.
``STATUS.idle`` shows the emptiness part alone, without the hold, so software can see that the block is quiet while
it is still accepting. An indirect access
reads or writes one whole row through the wrappers' maintenance port, and acceptance resumes. ``CTRL.pause`` holds
acceptance across a multi-row software update. ``CTRL.enable`` at 0 stops acceptance and starts nothing.

Clear
-----

The clear engine writes zeros to all 256 rows of the nine macros in parallel, one row a cycle, in 256 cycles, and then
resets the free bitmap. It runs by itself after every core reset, on ``CTRL.clear``, and at the end of every BIST
run. ``req_ready`` stays low until it ends. After a core reset it starts once the reset has left its two-flop
synchronizer and acceptance has been held off for the quiesce hold, and ``STATUS.init_done`` rises when its 256 rows
are written. The Interface, section Acceptance and throughput, gives the resulting time.

Counters
--------

Seven 32-bit saturating counters (lookups, hits, learns, spills, full responses, chain steps and window stalls) take
one-cycle pulses from the pipeline, which may come in consecutive cycles. They are cleared by the core reset and by
``CTRL.counter_clear``, and a table clear keeps them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - sinks
   * - ``clk``
     - 0.889 ns
     - 27 / 8 ps
     - pipeline, window, walker, BIST, registers, macros
   * - ``apb_pclk``
     - 4.0 ns
     - 120 / 8 ps
     - APB side of the register handshake
   * - ``tap_tck``
     - 20.0 ns
     - 600 / 8 ps
     - TAP controller and its registers

The three clocks are asynchronous to each other in ``func``, ``capture`` and ``bist``. Every crossing is a level
through a two-flop synchronizer, with the data beside it held stable: the APB command and its answer, the two TAP
events, the TAP's status read-back, and the core reset into the APB domain. In ``shift`` all three clocks run at 10 ns
from one tester source and are timed together, since chains cross between them.

Resets
------

Every flop is a resetless scan flop, so every reset is synchronous to its own domain.

- ``rst_n`` passes a two-flop synchronizer into ``clk``, and the synchronized reset clears all core state. It also
  holds ``req_ready`` low from the edge where it rises, one edge before the ready register clears, so no request is
  accepted after the second ``clk`` edge after ``rst_n`` falls, and it clears the response fields with
  ``rsp_valid``. The core alone needs three ``clk`` edges (two in the synchronizer and one for the clear). The longer need is the APB
  handshake. The APB side must see the core reset through its own synchronizer, up to three ``apb_pclk`` edges; drop
  its request at the next; and the core's request synchronizer must hold that low before the core leaves reset,
  which with the phase between the clocks takes up to two more. That is 6 ``apb_pclk`` cycles, 24 ns. The minimum is
  therefore 32 ``clk`` cycles or 6 ``apb_pclk`` cycles, whichever is longer: at the stated periods 32 x 0.889 =
  28.4 ns >= 24 ns. We take 32 ``clk`` cycles, a round figure above the core's own need, and the testbench applies
  that length.
- ``apb_presetn`` passes a two-flop synchronizer into ``apb_pclk`` and clears only the APB side's transfer state, not
  its busy flag or request. The synchronized reset holds ``apb_pready`` and ``apb_pslverr`` low from the edge where
  it rises, so no transfer ends after the second ``apb_pclk`` edge after ``apb_presetn`` falls. Its minimum is 4 ``apb_pclk`` cycles: two in the synchronizer, one to clear, and one for the
  phase of the asynchronous assertion. Configuration and traffic are untouched.
- The TAP has no reset pin. A register holds the four previous samples of TMS, and Test-Logic-Reset is forced when
  they and the pin are all high, which gives the TAP reset of the Interface from any state. The state register alone
  would stay unknown in a four-state simulation. TAP controls reach the core only through core-domain registers that
  the core reset clears and that load on a synchronized event. The event is a level raised for exactly one
  ``tap_tck`` period when the controller goes from Update-DR to Run-Test/Idle (TMS low at the Update-DR edge), for
  BIST_CTRL with bit 0 set and for every SCAN_CTRL. A TMS reset that passes through Update-DR from Exit1-DR or
  Exit2-DR raises nothing. Test-Logic-Reset clears the level, and the core acts only on a rise after it has seen the
  level low since its reset ended. The core's synchronizer and its previous-value flop reset to 1, so that the first
  low that arms the detector is one that has passed through them. A TAP reset therefore never starts BIST or loads
  SCAN_CTRL, and the TAP need not be reset before the core (Interface, section Resets together).

After a core reset the clear engine runs (Clear above). What each reset does at the ports, alone and together, is in
the Interface, section Resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - functional, asynchronous
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - all three at 10 ns, related
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - functional
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``bist``
     - functional
     - ``test_mode`` 0, ``scan_en`` 0, BIST active at the wrappers' multiplexers

Scan
----

Every flop, the TAP's included, is an SDFH scan flop. Its QN output makes the chains invert. There are 24 chains,
``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by at most one. They are stitched in placement order after the
first global placement, by a script on the database, and the RTL parameter ``SCAN_CHAIN_LENGTH`` that SCAN_CTRL reads
back is checked against the stitched result. Once the clock tree is built, each chain is ordered again within
windows of 512 of its flops: the next flop is the nearest one whose hop is predicted to meet hold at FF with the
flow's margin, from the tree's early and late arrivals and the pessimism removed at the two flops' common clock
point. The heads, ends, lengths and lockup latches stay as stitched. A DLLx1 lockup latch is inserted wherever a
chain passes from one clock domain to another. The two falling-edge flops (``tap_tdo`` and ``tap_tdo_en``) stand at the head of a whole chain, fed
straight from ``scan_in``, never after a lockup latch: a latch ahead of a falling-edge flop is open when that flop
captures and gives no protection against skew. The stitch script checks both rules.

The scan-time protections come from the pins, since SCAN_CTRL's flops are in the chains and are overwritten by the
first shift. ``scan_en`` holds every macro's chip and write enable low in the wrapper, and ``test_mode`` holds
acceptance off.

Clock gating
------------

Clock gates are ICGx1 cells behind a wrapper (``ft_icg``), whose test enable is ``scan_en`` OR the core copy of the
SCAN_CTRL clock-gate force. Register groups with a common enable are gated: window entries, stage registers, and the
read registers of the ways and the walker. Counters and configuration registers use ordinary enables.

The S0 register and the three hash key copies are gated by ``req_ready``, which is a register, and by the replay
injection, but not by ``req_valid``. They load whatever the request pins carry in every cycle in which ``req_ready``
is high, and only the S0 valid bit, an ungated flop loaded with ``req_valid`` AND ``req_ready`` OR the injection,
tells a request from such a load. Every later use of the S0 register and the key copies is qualified by that bit.
The request pins therefore reach flop data inputs only, so the cycle left after their 450 ps input delay holds no
clock gate's setup or early clock pin, which neither sizing nor a lower Vt can shorten. When ``req_valid`` gated the
S0 register, the path to the gate's enable was the worst of the request pins: -36.6 ps on release 1.3's layout timed
at 800 ps, and +14.9 ps, the worst path of the whole block, on a layout of that RTL built for 800 ps. The change is
therefore a gain in margin on the port class rather than a condition of closure at 800 ps (runs record The 1.25 GHz
grade, and design review V1). The lookup counter still takes ``req_valid`` through its enable to 32 D pins, which
met at 800 ps on every layout built for it. Both grades use this RTL.

The force sets the test enable of every clock gate, so every gated group is clocked in every cycle. It is meant for
debug of the clock network. Some groups hold their contents only through their gate, and clocking them each cycle
would overwrite them in traffic, so no request is accepted while the force is set. Software sets it only while
``STATUS.idle`` is 1 with acceptance stopped. APB, indirect access and BIST work normally with the force set.

BIST
----

BIST runs March C- on all nine macros in parallel at the core clock: up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up(r0), where 0 is the background and 1 its inverse. It runs twice, with a solid and a checkerboard
background. Bit i of row r of the pattern is the element's data bit for the solid background, and that bit XOR
((i + r) AND 1) for the checkerboard. Each wrapper compares every read, in the cycle after it is issued, against its
expected pattern and keeps a sticky fail bit. The run is 10 operations a row x 256 rows x 2 backgrounds = 5,120
operation cycles, then the 256-cycle clear. BIST is started through APB or the TAP while ``CTRL.enable`` is 0 or
the SCAN_CTRL request hold is 1, runs once the quiesce condition holds, and reports done and the nine fail bits to
both.

With an idle pipeline, a start request reaches done after 4 + 5,120 + 256 + 1 = 5,381 ``clk`` cycles: the quiesce
hold, the March C- operations, the clear and the cycle that sets done. The testbench's bist run measures 5,410
cycles from the APB write, which adds the APB crossing. Both are within the limit of 20,000. The fail bits that the
TAP reads are synchronized bit by bit, so they are consistent once done reads 1.

TAP
---

The TAP is the 16-state controller of IEEE 1149.1 with a 4-bit instruction register, BYPASS, IDCODE and the user
registers BIST_CTRL and SCAN_CTRL. TDO and its enable change on the falling edge of TCK. There is no boundary
register, because the block has no pads. BIST_CTRL starts BIST and reads done, running and the fail bits. SCAN_CTRL
holds the in-system controls (request hold for a board-level BIST, clock-gate force for debug) and reads back the
chain count, the longest chain and the ``test_mode`` and ``scan_en`` pins. The codes and bit layouts are in the
Interface, section TAP.

Identification code
~~~~~~~~~~~~~~~~~~~

IDCODE captures ``{version[3:0], 16'h4d46, manufacturer[10:0], 1'b1}``. The part number and the marker bit are
fixed in the logic. The version (bits 31 to 28) and the manufacturer code (bits 11 to 1) are programmable in metal,
because the block is delivered hardened and a chip that places its GDS cannot set a parameter.

Each of these 15 bits comes from its own pair of kit tie cells, ``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R``,
in a wrapper ``ft_id_bit``. The bit's net sits on the cell that gives its value, and the other cell's output is left
on a net of its own with no load. The RTL parameters ``IDCODE_VERSION`` (1) and ``IDCODE_MANUFACTURER`` (0) choose
the cell of each pair when the block is built, so revision A reads ``32'h14d46001`` as before. Synthesis keeps both
cells of every pair (dont_touch), and the capture logic is the only load of a bit's net. No other constant shares
these nets, since synthesis cannot see through the cells.

A revision changes the version, the manufacturer code or both by moving each changed bit's net to the other cell of
its pair. Cells, their places, the clock tree and every other net stay as they are, so the revision is a change of
metal and vias only (Revisions below).

Floorplan
---------

Core size
~~~~~~~~~

We size the core so that cells and macros fill 52% of it at the floorplan, on a 1.5:1 rectangle.

- Cells: 46,000 at about 6,600 um2.
- Macros: 9 x 16.72 x 84 um = 12,640 um2.
- Core: (6,600 + 12,640) / 0.52 = 37,000 um2. Width sqrt(37,000 x 1.5) = 235.6 um, so the core is 236 x 157 um,
  and 19,240 / (236 x 157) = 51.9%.

The floorplan script does this sum on the synthesized netlist, with each flop at the area of its scan twin, so the
core follows the design rather than the estimate. At ``WINDOW_DEPTH`` 25 the cells take about 8,630 um2, more than the
estimate because of the scan flops, the key copies and the per-channel registers, and the script sets the core to
245.70 x 166.32 um and the die to 252.72 x 168.48 um, 52.0% at the floorplan (runs record First whole sign-off). The
macro row below is drawn for the planned 236 um core; the wider core only moves the row and widens the strip.

Since release 1.0 the die, the core and every pin are held where that release put them (``flow/outline.tcl``,
generated from its LEF). The script then places the macro row in that core as before and checks that the netlist
still fills it to 52% within one point; a netlist that no longer fits stops the flow.

Macro row
~~~~~~~~~

The nine macros stand upright in one row along the north edge of the core, flush with it, from y = 73 to 157 um.
The kit's macro has every pin on its west edge in R0, with address and control at the top (y 78 to 84 um) and read
data from the bottom up. Sub-table t's two ways face each other across a channel: way 0 in R180, with its pins east,
and way 1 in MX, with its pins west. Both orientations bring address and control to the south end of the pin edge,
nearest the logic. The chain bank is at the east end, in R180, back to back with ``u_table3_way1`` and facing its own
channel at the east edge of the core. Backs of neighbouring macros
abut.

.. list-table:: Macro row of a 236 um core, from its west edge
   :header-rows: 1

   * - x (um)
     - object
   * - 0 to 3.02
     - strip, placement blockage
   * - 3.02 to 19.74
     - ``u_table0_way0``
   * - 19.74 to 36.24
     - channel 0
   * - 36.24 to 69.68
     - ``u_table0_way1``, ``u_table1_way0``
   * - 69.68 to 86.18
     - channel 1
   * - 86.18 to 119.62
     - ``u_table1_way1``, ``u_table2_way0``
   * - 119.62 to 136.12
     - channel 2
   * - 136.12 to 169.56
     - ``u_table2_way1``, ``u_table3_way0``
   * - 169.56 to 186.06
     - channel 3
   * - 186.06 to 219.50
     - ``u_table3_way1``, ``u_chain``
   * - 219.50 to 236.00
     - chain channel

Channels are 16.5 um wide with 1 um halos, so each row in them is 14.5 um long and can hold a tap cell. The floorplan
script checks that every channel row has one. Nine macros and five channels take 150.48 + 82.5 = 232.98 um, and the
row is set flush with the east edge of the core, so the chain channel meets the response register. The 3.02 um strip
left at the west end is too short for taps and gets a soft placement blockage. Where the core is too narrow for
16.5 um channels, the script narrows them down to 16.2 um, which still leaves 14.2 um rows.

Each channel holds its macros' wrappers, read registers, way comparators, BIST compares and hold buffers. Sub-table
t's hash unit and index register sit at the south mouth of channel t.

Logic band
~~~~~~~~~~

The band under the macros, 236 x 73 um, runs west to east with the data: the input register at the west edge, the
hash units under the channels, window and resolve in the centre, the walker and free bitmap under the chain channel,
and the response register at the east edge. APB, TAP, BIST controller, register file and counters are at the south
centre near their pins.

Global placement is timing-driven, and it pulled the comparators and read registers of the outer channels into the
centre of the band, so that their read buses crossed the macro row and crowded the window. Each channel's own cells
(its wrappers, the drivers of its macros' inputs, the read registers, the key copy, their clock gates and the logic
fed only by these) are therefore fenced into the channel for global placement, and the chain channel gets a fence of
its own, which keeps the maintenance read multiplexer in the band. The fences are found from the macros' nets and
are released before legalization, so that later buffers may use the channels (runs record Global routing). Each
fence reaches 6 um below the macro row, so that the drivers of the macros' inputs may stand at the channel's mouth
and the buses that every channel takes (write data, address, key) run between channels in the band, not over the
macros, where M6 is the only horizontal layer.

The same placement pulled the request inputs' port buffers a median of 75 um into the core, towards the hash key
copies, and the timing views then lumped those wires at the chip's driver. Each input port's buffer is therefore
put beside its pin after global placement, and its port net is kept from later repair, so a port's load is one
cell input (runs record Release sign-off). The S0 registers stay where placement puts them, within the 412 ps
budget of the request pins.

The macros' clock pins are clocked about 40 ps ahead of the register mean by their own branch of the tree, so that
the macros' 50 ps hold needs few delay cells and the read paths gain the same 40 ps. Both figures rest on the
typical-only macro model and are estimates.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west, within the logic band (y 0 to 73 um)
     - ``req_*``
     - 123
   * - east, within the logic band
     - ``rsp_*``
     - 32
   * - south
     - ``clk``, ``rst_n`` at the centre; APB, TAP, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 140

West and east pins are on M4 and south pins on M5. Their order within each range was chosen by the pin placer for
release 1.0's placement, and every later layout keeps those positions, so that the chip's view of the block does not
move between releases.

IDCODE cells
~~~~~~~~~~~~

The 15 pairs stand as one group of five rows by three columns east of the TAP's pins (``tap_tms`` to ``tap_tck``
at x = 140.9 to 141.3 um on the south edge), where the placer puts the TAP's registers. The group's lower-left corner
is at (145.800, 22.140) um, the columns are 1.080 um (20 sites) apart and the rows 0.540 um (two cell rows) apart.
In each pair the TIEHI cell is west and the TIELO cell abuts it on the east, so both outputs lie within 0.3 um of
each other. The pairs run version[3] to version[0], then manufacturer[10] to manufacturer[0], row by row from the
south-west corner. The group lies between the tap-cell columns at x = 128.25 and 153.20 um, and outside the macro row
and its channels.

The floorplan script finds the cells by name (``u_tap.g_version[i].u_bit`` and ``u_tap.g_manufacturer[i].u_bit``),
places each at its slot in the orientation of its row, marks it FIXED and dont_touch, and marks the output nets
dont_touch, so that placement, tie repair and timing repair leave them. It writes the table of places that the
Integration notes include. The bit nets keep to M2 and M3 (the router's layer range for those nets, kept in the
database), so a bit's net is a short wire on M1 to M3 (8.8 um at most). Placement blockages cover every free site
of the group and one row pitch (0.54 um) around it, so that no other cell's pins or wires take the group's M2 and
M3 tracks and a reroute finds either cell's pin free. Without them, a trial revision that moved 14 bits also
rerouted a neighbouring net of the capture logic onto M4 (runs record Metal-programmable IDCODE).

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7. One third of the M7 tracks across the block is reserved for the chip's north-south
buses: nine full-height M7 routing blockages of 8.74 um, one centred over each macro, 78.7 um of the 236 um width.
They keep the channels' M7 free for the read and write buses and show in the LEF abstract. M8 and M9 carry the power
grid.

Power grid
~~~~~~~~~~

- M1 and M2 rails along the standard-cell rows.
- M5 and M6 straps; the M5 straps cross the macros and take their M4 power pins.
- An M8 and M9 mesh fed from package bumps on a 50 um pitch, VDD and VSS in a checkerboard, fifteen sites over
  this die. Sign-off takes the bump sites as its supply sources.

M9 is thin (0.4 ohm a square), so the current of a bump must spread over several straps within its pad. With 1.6 um
straps 25 um apart, fed at one point a bump, the first whole sign-off read 21.6% of drop. The mesh now has 2 um
straps, the widest the rules allow, every 8 um for each net, so that a 20 um pad covers two or three straps of its
net, and the core's M5 straps are 216 nm wide so that each stack of vias up to M8 has three columns of cuts. Every
stack in the core is held to eight rows, which keeps its M6 pad within the 640 nm maximum width and each V7 enclosed
by its M7 pad. The drop then read 1.69% on VDD and 1.90% on VSS (runs record Power grid).

Over a macro M6 is the only layer on which signals cross from one channel to the next. The macros' own M5 straps
are 216 nm wide as well, and their stacks up to M8 are held to two rows of cuts (six cuts a via layer), so that each
M6 pad is 0.13 um high and a row of pads closes about four M6 tracks instead of ten. With eight rows on 120 nm straps,
global routing ended with overflow at those rows (runs record Global routing, third part).

The specification's static drop is 3% per rail at 1.25 times peak power. The workload run, back-to-back lookups on
distinct keys with a learn every 16th request, is the peak case, with 3 mW counted for each macro. Its drop at the
workload's own power must therefore be within 3% / 1.25 = 2.4%.

Vt
~~

Flops and latches are LVT (the flow's don't-use list), clock buffers LVT (the tree's buffer list), and clock gates
the ICGx1 RVT cell behind ``ft_icg``. Logic may use LVT, RVT and SLVT in both grades: synthesis chooses among the
three at the grade's period, and the repair steps and the post-route ECO change Vt as well as size. SLVT is at most
35% of cells, measured on the final layout by ``make check-final-targets``.

Budgets
-------

Every stage path has 889 - 27 = 862 ps after the setup uncertainty. Figures through a macro rest on the typical-only
model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - path
     - arithmetic
     - budget
   * - request pins to S0
     - 889 - 450 input delay - 27
     - 412 ps, about 380 after setup: S0 flops within about 20 um of the pins
   * - S6 to response pins
     - 889 - 355 output delay - 27
     - 507 ps for clock to output and wire: S6 flops at the east edge
   * - macro read to read register (estimate)
     - 862 - 240 (218 ps typical with 10% derate) + 40 (early macro clock)
     - 662 ps of wire and setup
   * - S2 and chain step into the macro pins (estimate)
     - 862 - 50 macro setup - 40 (early macro clock)
     - 772 ps; the chain step's second cycle needs about 500 ps (compare and select)
   * - hash, S0 to S1
     - 862 less setup
     - needs about 600 ps (150 um key run, 104-input tree, fan-out 32)
   * - resolve, S4 to S5
     - 862 less setup
     - needs about 700 ps with the previous-entry compare and the clock-gate enable
   * - APB pins
     - 4,000 - 2,000 - 120
     - 1,880 ps
   * - TAP inputs
     - 20,000 - 8,000 - 600
     - 11,400 ps
   * - TDO, falling edge to the next rising edge
     - 10,000 - 8,000 - 600
     - 1,400 ps
   * - scan pins in shift
     - 10,000 - 4,000 - 300
     - 5,700 ps

The resolve and the hash were expected to be the two tightest paths. At the first placement the worst paths were
instead the write slot's data bus, the free-entry search and the window's S4 key match (runs record First
placement). The first two are now registered ahead or split over two stages, as described in Write slots and Free
bitmap.

Repair margins
--------------

Timing is repaired to a setup margin of 0 and a hold margin of 10 ps, on top of the constraints' uncertainties, after
the clock tree and at global route, on estimated wires. The routed layouts kept only part of that hold margin at
sign-off (0.3 ps and 5.4 ps at FF on two layouts), so a post-route ECO times the routed database on extracted
parasitics at SS and FF and repairs it again. On the same layout its extracted hold at FF read from 2.0 ps below
to 4.6 ps above sign-off's, so it repairs hold to 10 + 5 = 15 ps. Its extracted setup at SS read 3 to 27 ps below
sign-off's near every failing endpoint, so setup keeps a margin of 0 (runs record Post-route ECO on extracted
parasitics). Those readings came from the layout tool's own extraction, which carries 8.4% more net capacitance
than sign-off's. The ECO now extracts as sign-off and the hand-off SPEF do (``flow/write_parasitics.tcl``), and its
hold at FF equals sign-off's within 0.1 ps; the 15 ps margin is kept (runs record ECO parasitics). Its setup at SS
still read 7.7 ps below sign-off's, because the layout tool timed two inputs of one gate on one net as switching
together. With that set as sign-off times it, the ECO's setup equals sign-off's within 0.1 ps (runs record Timer
correlation).

The clock tree is built with a skew bound of 30 ps and the macros on their own branch, and only the three clock
roots get the double-spaced routing rule: the window's 25 gated trees start where their gates stand together, and
double spacing on their upper levels crowded the band there. A scan hop between two gated trees sees the 5% derate
on both clock paths below their common point, so in placement order most such hops needed hold buffers, and a
tighter skew bound did not reduce them. The chains are therefore ordered again after the tree by its arrivals (Scan
above), and ``scan_en``, which no mode times since each holds it constant, is bounded in the flow as the static pin
it is, without a hold check (runs record Global routing, second part).

The clock slew at every register, latch and macro clock pin is at most 60 ps in every mode at each of the three
corners, the bound that sign-off sets on register clock pins at the typical corner. The tree is built to it at the
slow corner, the slowest, and the buffer, inverter and clock gate inputs inside the tree are held to their library's
limit (320 ps). The skew bound and the macro branch's lead of about 40 ps are aims of the tree's build, which sets the
branch within 6 ps of its lead at the slow corner on estimated wires. ``make check-clock-tree`` measures slew, skew
and the lead on the final layout with extracted parasitics (``flow/check_clock_tree.tcl``).

Revisions
---------

Revision A is the block as built from the RTL, with version 1 and manufacturer 0. A later revision of the hardened
block is a metal-only ECO on revision A's routed database (``flow/revision.tcl``), with the target version and
manufacturer code as make variables (``REVISION_VERSION``, ``REVISION_MANUFACTURER``).

- For each bit whose value changes, the bit's net is moved from its cell's output to the other cell of the pair,
  and the spare net to the first cell, so that the pair keeps one net on each output.
- The wires of the moved nets are removed, and the nets are routed again by incremental global and detailed routing
  on revision A's database. No cell is added, removed, moved or resized, and fill stays.
- The revision's final database, DEF, GDS, netlist, SPEF and views are written to a build folder of its own.

Revision B sets the version to 2 (bits 28 and 29 change). ``eco/revision_b.patch`` holds what the revision changes
outside the layout: ``IDCODE_VERSION``, the testbench's expected IDCODE and what the documents state. ``make``
applies it to a copy of the sources, and revision B's sign-off configuration reads that copy. The frozen RTL and
scripts build revision A's database exactly as before.

A revision is accepted when its own sign-off passes. Beyond the checks of revision A, it compares the final layout
with revision A's: the cells in the same places, fill included, pins, outline and clock tree unchanged, and no wire
changed on a layer that the change does not need (M4 to M9). Its goals are no cell added, removed, moved or resized,
and no more rerouted nets than changed bits. The equivalence and RTL checks against the patched RTL, the testbench on
that RTL, gate simulation of the revision's netlist, and the TAP check of its netlist against its own test access
description all read the new IDCODE. A revision B database with one bit left on its old cell is a fault that its
sign-off must catch.

The 1.25 GHz grade
------------------

A second grade of the hardened block runs the core clock at 800 ps (1.25 GHz) at SS, 0.63 V and 100 C in
``func``, ``capture`` and ``bist``, for line cards that want headroom over 595 Mpps. ``make GRADE=1250`` builds it in
``build/g1250`` from the same RTL, scripts and constraints, and ``signoff/montbard_ft_1250mhz.toml`` signs it off.

.. list-table::
   :header-rows: 1

   * - target
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - core clock at SS in ``func``, ``capture``, ``bist``
     - 889 ps
     - 800 ps
   * - setup and hold uncertainty of ``clk``
     - 27 and 8 ps
     - 27 and 8 ps
   * - request, response and APB budgets
     - 450, 355 and 2,000 ps
     - 450, 355 and 2,000 ps
   * - TAP and scan pin budgets
     - 40% of the period
     - 40% of the period
   * - ``apb_pclk``, ``tap_tck``, shift clocks
     - 4, 20 and 10 ns
     - 4, 20 and 10 ns
   * - SLVT share
     - at most 35% of cells
     - at most 35% of cells
   * - static drop at the workload
     - at most 2.4% per rail
     - at most 2.4% per rail, at its own workload power
   * - die area
     - at most 42,600 um2
     - the 1.125 GHz grade's outline

Both grades share the RTL, function and cycle latencies (hit within 7 cycles, chain step 2), the testbench, IDCODE,
the outline, pins and LEF abstract, macro places, M7 bands and power grid (``flow/outline.tcl``), the 24 scan
chains and the test procedures. Each grade has its own synthesis at its period, layout, Liberty views, netlist,
SPEF, mode SDC and test access description. The grade's mode constraints are the committed mode files with
``core_period`` set to 800 ahead of them (``scripts/grade_files.py``), so the crossings and static pins bounded by
one core period and the 40% budget of ``scan_out`` follow the period.

Every stage path has 800 - 27 = 773 ps after the setup uncertainty, 89 ps less than in the 1.125 GHz grade. Figures
through a macro are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - path
     - arithmetic
     - budget
   * - request pins to S0
     - 800 - 450 input delay - 27
     - 323 ps, flop D pins only (Clock gating)
   * - S6 to response pins
     - 800 - 355 output delay - 27
     - 418 ps for clock to output and wire
   * - macro read to read register (estimate)
     - 773 - 240 + 40 (early macro clock)
     - 573 ps of wire and setup
   * - S2 and chain step into the macro pins (estimate)
     - 773 - 50 macro setup - 40
     - 683 ps
   * - hash, S0 to S1; resolve, S4 to S5
     - 773 less setup
     - about 600 and 700 ps needed, as at 889 ps
   * - crossings and static pins
     - one core period, no uncertainty
     - 800 ps

Release 1.3's layout timed at 800 ps missed in four classes: control -52.8 ps (the lookup counter's carry), other
pipeline stages -41.7 (the hash; the free bitmap's group search -37.5), window and resolve -40.8, and the request
port -36.6 (``req_valid`` to the S0 gate), 188 endpoints in all. The chain step (+1.7), macro (+15.2) and crossing
(+25.8) classes met (runs record The 1.25 GHz grade). Layouts synthesized and built for 800 ps close all of them:
synthesis maps the long paths to faster cells at the grade's period, the repair steps change Vt and size on the
rest, and the post-route ECO repairs hold as in the 1.125 GHz grade.

Window depth
------------

``WINDOW_DEPTH`` is 25. It bounds the learns in flight and the requests waiting for the walker. We derive its minimum
from the reservation, the slot policy and the retirement delay.

- Reservation. Full rate with an empty window needs 7 entries: 5 new requests in S0 to S4, the request that the ready
  register may accept, and the one spare (Reservation above).
- Life of a placement. From its allocation it waits at most 12 cycles for its write once it is the head of the write
  queue, and stays live two edges after the write. In the workload, with no other write queued, a placement lives
  about 13 cycles.
- The stated workload, one learn in 16 lookups, spaces learns 17 cycles apart, so one placement at most is live. The
  minimum is 7 + 1 = 8, the low end of the accepted range.

Learns back to back are limited by their bubbles, and each entry beyond the minimum lets one more request wait for a
long walk before the reservation stops acceptance. The window depth is the block's sizing parameter: the first
synthesis sets it within 8 to 32, nearest the estimate of 46,000 cells, and no logic is added for size. A window
entry turned out to cost about twice the 550 cells of the size estimate below, and 25 is the depth whose cell count
lies nearest 46,000 (runs record First synthesis and the window depth).

.. list-table:: Size estimate before the first synthesis
   :header-rows: 1

   * - unit
     - cells
   * - hash units and seeds
     - 7,200
   * - window, 16 entries
     - 9,000
   * - stage registers, read registers, way comparators
     - 6,500
   * - resolve, chain walker, free bitmap
     - 2,500
   * - BIST controller, nine compares, multiplexers
     - 4,000
   * - APB, register file, counters, TAP
     - 4,000
   * - buffers, clock gates, hold
     - 10,000
   * - total at ``WINDOW_DEPTH`` = 16
     - 43,200

Protocol models
---------------

The window, walker and write-slot rules, and the three clock-domain handshakes, are model-checked at the smallest
size at which requests collide, cycle by cycle, with only the stalls and bypasses stated here. ``make model`` runs the
three models. Their sizes and run times, what they leave out, what their writer had to decide, and the checks that
were seen to fail with a rule taken out are in the Protocol models document.

The crossing model found one counterexample, C1, which the core side's read data register answers (Software access
and quiesce). The Design review lists it with the runs that cover it.
