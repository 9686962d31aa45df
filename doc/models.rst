Protocol models
===============

The window, the write slots and the chain walker form a pipeline that reads table state at S2 and writes it
several cycles later, and three handshakes cross between clock domains. We model-checked both before the RTL with
three small Murphi models in ``model/murphi``. ``make model`` generates, compiles and runs them (rumur, then the C
compiler with ``-O2 -mcx16``) and fails if any of them finds an error. It runs outside CI.

Models
------

``pipeline.m`` is cycle by cycle. One rule is one edge of ``clk``. It holds S0 to S5 and the response register,
the window with its states (waiting, walking, replaying, placed, written), the write queue in placement order, the
previous-entry bypass at S5, the merged sub-table-0 way-0 row, the chain walker with its two-cycle step and its
write priority on the chain port, replays, forced input bubbles and ``req_ready`` by the window rule. Each edge
either accepts one request (K0 or K1, lookup or learn) or none.

``messages.m`` is the message level of the same protocol. Acceptance, resolution at S5, the walker's take, walk
and response, the replay's entry into S0, each write and a core reset are separate rules that may interleave in any
order, so it checks the rules for every delay rather than for the pipeline's fixed one. A message that its receiver
does not expect (a replay for an entry that is not replaying, a walk result for an entry that is not walking, a
response to a request that is not outstanding) is an error.

``crossings.m`` holds the APB command handshake with the busy flag, and the TAP start level with the core's armed
edge detector. Each ``clk``, ``apb_pclk`` and ``tap_tck`` edge is a rule. Core reset, APB reset and TAP reset
are rules too, with the specification's minimum lengths. The start state is arbitrary wherever a flop has no reset.

Every model checks that no key is lost or held twice, that every placed key is found by every later request, that
responses for one key come in request order except for the overtaking hits of the specification, that no write
overwrites or clears a valid entry, and that everything drains. ``crossings.m`` checks that an APB transfer gets its
own command's data, that a command is performed at most once, and that BIST starts only once for each TAP command.

Sizes
-----

Two requested keys hash to the same bucket of every sub-table. Other entries are preloaded with keys that are never
requested, in every pattern.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (4 threads)
   * - ``pipeline.m``
     - 5 requests, 2 sub-tables of one bucket with 2 ways, 2 chain entries, window of 3, 48 start states
     - 21,975,030
     - 75 s
   * - ``messages.m``
     - 4 requests, one main slot, one chain entry, window of 3, one core reset
     - 154,225
     - under 1 s
   * - ``crossings.m``
     - 3 APB transfers, 2 TAP starts, one reset of each domain after power-up
     - 601,795
     - 2 s

What is left out
----------------

- Four sub-tables, 256 buckets and a 25-entry window. Two sub-tables keep the tie rule and the least-loaded choice.
- The write-slot wait of 8 cycles and the walker's wait of 3 for a response cycle are both 2 cycles, so that bubbles
  are made within a few requests.
- The free-entry search one allocation ahead is modelled as an exact lowest-free search.
- Indirect access, clear and BIST are left out of the pipeline model, because they run only at quiesce.
- Key comparison, hashing and row packing are abstract. The reference model covers them.
- ``crossings.m`` assumes nothing about the ratio of APB and core clocks, and at least three core edges per TCK
  period.

Results and decisions
---------------------

All three models pass as committed. Each check was seen to fail on a model with one rule taken out.

.. list-table::
   :header-rows: 1

   * - Rule taken out
     - Failure found
   * - previous-entry bypass at S5
     - two learns of different keys placed in the same way
   * - merged way-0 row (key and valid from the newest placement)
     - a spill's head write clears a learned key
   * - waiting entries take a new placement's location
     - a queued lookup misses a placed key
   * - the hit wins over a waiting match
     - a lookup queued behind a waiting entry of its key misses after the placement has retired
   * - the ``+ 1`` of the ``req_ready`` rule
     - window overflow at S5
   * - APB busy flag
     - an APB transfer returns the previous command's data
   * - TAP event synchronizer reset to 1
     - BIST starts from a level left high across a core reset
   * - APB reset leaves the acknowledge synchronizer alone
     - a new command is raised while the old acknowledge is still high

The models made us decide the following.

- The APB read data register in the core is loaded only by an access and is not cleared by the core reset. This
  answers the crossing model's counterexample C1: a read performed just before a core reset otherwise completes on
  the APB side with cleared data and no error, because the acknowledge reaches the APB side two edges ahead of the
  reset. The testbench's resets run applies a core reset in each ``clk`` cycle of an APB transfer.
- The TAP event synchronizer and its previous-value flop reset to 1, so the first low that arms the detector is one
  that has passed through it. A TAP command in the first three core cycles after a core reset can be lost.
- ``apb_presetn`` clears the transfer state only. The request, the busy flag and both synchronizers keep running.
- The write slot and the walker see a placement from the edge after its allocation, and the chain write goes first.
- A replay ignores its own window entry and the waiting entries behind it.
- The hit-over-waiting priority is needed for correctness as well as latency.
- Counting the S5 register and replays in the ``req_ready`` rule costs one entry but is kept, since it is simple.
- Retiring one cycle after the write also passed, because S4 reads the window at its own edge. We keep the rule that
  a placement retires once the requests that read before its write have left S5.
- The walker's check for a placement before it takes the next request found nothing that the two rules above do not
  cover. It stays as a guard.

SRAM model
----------

The testbench and the gate simulations use our own model of the 256x128 macro, ``models/fakeram_256x128.sv``. It
writes the data as given, where the kit's model ORs it into the old row, keeps the kit's read-before-write, and
gives random data in the cycle after an edge with chip enable low.

The model takes its pins as they stood before the time step of its clock edge. Once the macro clock is gated, it
rises some delta cycles after the registers' clock in a zero-delay simulation, and register models that update at
their edge (the kit's own, for one) would otherwise be read with their new values. ``make macro-race-check`` drives
the model from the kit's scan flops through the kit's clock gate and fails on a model that samples late.

The model can also plant storage faults, so that BIST finds them through its own reads. ``+ram_fault`` lists them,
separated by commas, each as the wrapper's instance name, the fault class and its fields. Rows are 0 to 255 and bits
0 to 127, in decimal.

.. list-table::
   :header-rows: 1

   * - class
     - fields
     - fault
   * - ``sa0``, ``sa1``
     - row, bit
     - the cell stores and reads 0 (``sa0``) or 1 (``sa1``) whatever is written
   * - ``tf_rise``, ``tf_fall``
     - row, bit
     - the cell keeps 0 when written 1 (``tf_rise``), or keeps 1 when written 0 (``tf_fall``)
   * - ``af``
     - row, alias
     - the decoder sends address alias to row, so the alias's own row is never read or written
   * - ``cfid_rise0``, ``cfid_rise1``, ``cfid_fall0``, ``cfid_fall1``
     - aggressor row and bit, victim row and bit
     - a write that makes the aggressor cell rise (``rise``) or fall (``fall``) forces the victim cell to the last
       digit of the class, after the write

For example, ``+ram_fault=u_table0_way1:sa0:17:5,u_chain:cfid_rise0:200:9:41:100`` plants a stuck-at-0 cell in one
main macro and an idempotent coupling fault in the chain bank. A macro holds up to eight faults, and an entry that
the model can't read stops the simulation with an error. The bench's ``bist_fault`` run expects the fail bits of
exactly the macros named, after a start from APB and after one from the TAP.

March C- as the BIST runs it finds every class above whenever the cells involved are in different rows. Within one
row, an idempotent coupling fault that forces the victim to the value the aggressor has just taken (``cfid_rise1``
and ``cfid_fall0``) is missed when the two bits are both even or both odd, because both backgrounds then write them
equal. The record "Bench tests for scan_en and planted memory faults" lists the cases that were run.
