Design review
=============

montbard_ft is a d-left hashed flow table with a chain bank, an in-flight window and a chain walker beside a
seven-stage pipeline, with APB, a TAP, scan and memory BIST. We had its plan reviewed twice before design work, each
time against the requirements and the plan alone, by working concrete cases through it. The plan's section on the
1.25 GHz grade was reviewed once more, the RTL change that it asked for once on its own, and the plans for revisions
C and D once each. Each fault below has its failing case, its severity, the change made to the plan or the reason for none, and
the test or run that covers it. Bench runs are named by their ``+test`` argument, ``make model`` is the model check
of the window, the walker and the clock-domain handshakes, and flow runs are named by the check that judges them.
Faults found later, by the models and the testbench, are in the last table in the same form.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Learn A of key K is allocated in the window at edge n+5. Request B, accepted one cycle after A, does its S4
       window match in the cycle before n+5, against the window of edge n+4, and does not see A. B learns K a second
       time, or two learns of different keys take the same last free way and the second overwrites the first.
     - high
     - S5 repeats the key match and the row and head correction against the entry allocated at the edge before.
     - ``+test=window`` (learns and lookups of one key, and of keys sharing a bucket, at spacings of 1 to 8
       cycles), ``+test=random``, ``make model``
   * - R2
     - With one learn in 16 lookups at full rate, each write slot held S0 and S1 for a cycle, so the two requests
       there answered eight cycles after acceptance.
     - high
     - A write slot is a bubble made at the input by dropping ``req_ready`` for one cycle. An accepted request is
       never held.
     - ``+test=latency`` and ``+test=workload`` assert seven cycles on every main-table hit
   * - R3
     - A chain walk held S0 to S5 for two cycles a step, so a hit accepted behind a walk of L entries answered after
       7 + 2L cycles, up to 519, against the seven-cycle bound.
     - high
     - The walker works beside the pipeline. Walking requests wait in the window and answer by tag, out of order.
       Requests of the same key queue behind them, and a learn that misses the chain is replayed once, marked
       chain-checked, to be placed on a fresh read.
     - ``+test=chain``, ``+test=walker`` (hits interleaved with long walks, latency asserted; same-key lookups and
       learns behind a walk), ``make model``
   * - R4
     - During a walk the macros re-read their address from the S1 index register, which already held the next
       request, so the request in S2 lost its rows and could place over a valid entry.
     - high
     - None needed once R3 is fixed: no pipeline hold remains, so no held address is read.
     - ``+test=chain``, ``+test=walker``
   * - R5
     - A learn placed in ``u_table0_way0`` row 9 is still in the window when a spill of the same bucket writes row 9
       with the new head and its own stale copy of the way, which erases the learned key.
     - high
     - Every window entry that targets a ``u_table0_way0`` row carries the whole merged row: key and valid from the
       newest placement in that way, the head from the newest spill of that bucket.
     - ``+test=window`` (a learn into sub-table 0 way 0 followed within 1 to 8 cycles by a spill of the same
       bucket, then lookups of both keys), ``make model``
   * - R6
     - The TAP has no reset pin, so in a four-state simulation its state register stays unknown however long TMS is
       high. The instruction register, BIST_CTRL and ``tap_tdo_en`` stay unknown, and a TAP that was never reset
       could start BIST after a core reset.
     - high
     - A five-stage TMS shift register forces Test-Logic-Reset. TAP controls reach the core only through
       core-domain registers that the core reset clears and that load on a synchronized event.
     - sign-off's four-state reset simulation (no control output unknown after reset), ``+test=tap`` (TAP reset
       from a random state), ``+test=resets`` (core reset with the TAP left unreset)
   * - R7
     - An APB reset during a command returns the APB side to idle while the acknowledge is still 0. The next
       transfer raises the request, takes the old command's acknowledge and returns the wrong data.
     - high
     - The APB side keeps a busy flag that only the falling acknowledge or the synchronized core reset clears. A
       new transfer waits while it is set.
     - ``+test=apb``, ``+test=resets`` (APB reset in each cycle of a command, then an access in the first cycle
       after the reset)
   * - R8
     - BIST started while ``CTRL.enable`` was merely 0, with requests, window writes or a walk still in flight, or
       during the clear after a core reset. An indirect write right after a core reset was then zeroed by that
       clear.
     - high
     - Indirect access, clear and BIST share one quiesce condition: acceptance stopped, pipeline, window and walker
       empty, no clear or BIST running. The TAP start is a synchronized event.
     - ``+test=bist`` (BIST started in mid-traffic and during a clear), ``+test=resets`` (reset in mid-BIST,
       indirect write in the first cycle after a core reset)
   * - R9
     - SCAN_CTRL was to hold clock-gate force, macro write inhibit and request hold through a pattern set, but its
       flops are in the chains and the first shift overwrites them.
     - medium
     - The scan-time protections come from ``scan_en`` and ``test_mode``. SCAN_CTRL keeps only in-system controls
       and read-back.
     - sign-off's scan shift simulation through every chain, with the macros' enables checked low
   * - R10
     - A 15 um channel less two 2 um halos leaves 11 um rows, which get no tap cells, so channel cells lie over 30 um
       from a tap. 18 um channels do not fit the 236 um core.
     - medium
     - Channels of 16.5 um with 1 um halos leave 14.5 um rows. The floorplan script checks that every channel row
       has a tap and blocks the strip left at the end of the row.
     - CI floorplan and scan check, sign-off placement checks
   * - R11
     - Raising ``WINDOW_DEPTH`` only to reach a cell count adds entries with no function.
     - medium
     - Not changed. The window depth is the block's sizing parameter, accepted from 8 to 32. The Specification,
       section Window depth, derives its minimum, the window also holds requests waiting for the walker, and no
       logic is added for size.
     - runs record First synthesis and the window depth (``WINDOW_DEPTH`` set to 25)

Two points were raised without being counted as faults, and the plan was changed for both. The hash path is about
600 ps with a 150 um key run, not 350 ps, so it is listed with the resolve as one of the two tightest paths. The
throughput figure is measured from an empty table, where no learn spills.

Second review of the plan
-------------------------

A second review of the plan, after the fixes above, worked the window, walker, TAP and scan rules through again.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Learn A of key K waits for the walker, and lookup B and learn C of K queue behind it. A's walk misses and A is
       replayed. The walker took B at once, while A's replay was still in the pipeline, so B walked a chain that did
       not yet hold K and answered a false miss. C walked and missed too, and when A had spilled K into the chain,
       C's chain-checked replay skipped the chain and stored K a second time.
     - high
     - The walker finishes a request, its replay included, before it takes the next. When a learn is placed or
       spilled at S5, every waiting entry with the same key gets its location and answers a hit at its turn, without
       a walk. The walker checks that location before it starts a walk.
     - ``+test=walker`` (lookups and learns queued behind a learn of the same key), ``+test=random``, ``make model``
   * - S2
     - ``req_ready`` fell only when the window was full. Up to seven requests already between the input and S5 could
       each need an entry, so a burst of learns or chain misses overflowed the window.
     - high
     - ``req_ready`` is computed from a register so that used entries plus the requests that have not yet left S5
       plus one never exceed ``WINDOW_DEPTH``. The Specification, section Window depth, sizes the window with this
       reservation.
     - ``+test=window`` (window filled by requests waiting for long walks, every response checked), ``make model``
   * - S3
     - The TAP's command to the core was a toggle. Test-Logic-Reset cleared the toggle, which the core read as a new
       command, so a TAP reset started BIST and erased the table. A toggle left from the TAP's power-up state loaded
       random SCAN_CTRL data into the core after its reset.
     - high
     - The command is a level raised for exactly one TCK period after Update-DR and cleared by Test-Logic-Reset. The
       core acts only on a rise after it has seen the level low since its reset ended, so neither a TAP reset nor a
       power-up state starts BIST or loads SCAN_CTRL.
     - ``+test=tap`` (TAP reset in traffic, table checked intact), ``+test=resets`` (TAP and core resets from a
       random start, in each order), sign-off's four-state reset simulation
   * - S4
     - Lookup X of K hits the main table, or a placed learn, while an older request of K waits for the walker. X was
       sent to the walker queue behind it and answered after the seven-cycle bound.
     - high
     - A main-table hit, or a match with a placed or written window entry, wins over a match with a waiting entry.
       Such a request answers in seven cycles and may overtake the queued requests of its key. Only a request that
       would otherwise miss joins the queue.
     - ``+test=walker`` and ``+test=latency`` (hits of a key behind queued requests of the same key, latency
       asserted), ``make model``
   * - S5
     - A chain entered the TCK domain through a lockup latch ahead of the falling-edge TDO flop. The latch is open
       while that flop captures, so it gives no protection against skew in shift and hold can fail across the trees.
     - high
     - The falling-edge flops (``tap_tdo`` and ``tap_tdo_en``) stand at the head of a whole chain, fed straight from
       ``scan_in``, never after a lockup latch. The stitch script checks it.
     - CI floorplan and scan check on the stitched database, sign-off's shift-mode hold and its scan shift
       simulation through every chain

Review of the metal-programmable IDCODE
---------------------------------------

The change of the TAP to metal-programmable IDCODE fields and revisions by metal-only ECO was reviewed against the
requirements and the changed plan alone, by working through the capture of IDCODE, a pair left unconnected or
connected twice, the structure and LVS view of a spare tie output, scan of the TAP's flops, a reroute that must
cross the M7 bands or the macro row, and a revision with every bit changed.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - I1
     - Nothing bounded the manufacturer code. ``0x07F``, or any value whose bits 7 to 1 are all ones (``0x7FF``, every
       bit changed), is the continuation code that names no manufacturer. Revision A's 0 names none either.
     - medium
     - ``flow/revision.tcl`` refuses a code whose low seven bits are 0x7F, or 0 under a non-zero bank. The Integration
       notes call 0 a placeholder that a shipped chip must replace, and give the field's layout.
     - the ECO's own check (seen to refuse 0x7FF and 0x080); Integration notes, Revisions
   * - I2
     - The part number 0x4d46 stays fixed while a chip puts its own manufacturer code in bits 11 to 1, so the part may
       clash with one of the code owner's own parts.
     - medium
     - None in the block: the Integration notes ask the code's owner to hold 0x4d46 free for this block. Making the
       part number programmable too would add 16 pairs for a choice the chip makes once.
     - Integration notes, Revisions
   * - I3
     - The changed plan did not say that Test-Logic-Reset selects IDCODE and that bit 0 leaves first.
     - low
     - Stated in the Interface (TAP); the testbench reads IDCODE after a TMS reset without an instruction scan and
       again by instruction, all 32 bits with ``!==``.
     - ``+test=tap`` on the RTL and in gate simulation, on both revisions
   * - I4
     - A bad edit at a pair: the bit left on its old cell, a pin of the wrong name, or both cells' outputs joined to
       one net (a short through two tie devices). LVS and the frozen check cannot see these, since netlist and GDS come
       from one edited database.
     - medium
     - ``flow/revision.tcl`` takes each pair's two nets before any edit, addresses the pins H and L by name, and fails
       on a pair whose bit is on both cells, on neither, or on a net joined to both, before and after the edit.
       ``check-final-targets`` repeats it on the final DEF.
     - the fault ``revision_bit_left`` (sign-off ``equiv`` fails); ``make check-final-targets`` on both revisions
   * - I5
     - The target value is held in three places (make variables, the patch's parameter, the testbench and facts). A
       testbench that computed its expectation from the parameter would pass a wrong patch.
     - low
     - The testbench's ``IDCODE_VALUE`` and the facts' capture values are typed literals, so each check compares
       against a value of its own. The make variables and the patch are tied by the equivalence check against the
       patched RTL.
     - sign-off ``equiv`` and ``rtl``; ``+test=tap``; the TAP check against the revision's description
   * - I6
     - If synthesis carried a tie cell's constant past the cell, a bit net could be left without a real load, and a
       revision would change nothing.
     - medium
     - Each bit net has one or two loads in the capture logic and none is a tie cell (placed design, runs record Metal-
       programmable IDCODE). ``check-final-targets`` fails on a pair with no loaded net.
     - ``make check-final-targets``; the frozen check's ``nets_rerouted``; revision B reads version 2 in the TAP check
   * - I7
     - Tie repair deletes a tie cell without a load and replaces a loaded one by copies at its loads, so a pair could
       lose its spare cell or be renamed before the floorplan script finds it.
     - medium
     - The pairs are RVT cells, which the flow's tie repair does not take (it works on the LVT tie cells), and they are
       dont_touch from synthesis on. The scan stitch's clean-up of unused ties now skips dont_touch cells; it had
       stopped on the spare cells (ODB-0362) on the first build. The floorplan script fails unless it places exactly 30 cells.
     - floorplan script's count; ``make check-final-targets`` (30 fixed cells)
   * - I8
     - A long bit net: nothing places the capture logic beside the group, so the router may take a bit net over M4 or
       M5 in revision A. A correct revision must then remove that wire, and the frozen rule (nothing changed from V3
       up) fails. M7 is no way out, since the group lies under the reserved band of ``u_table2_way1``.
     - high
     - The 15 bit nets get the router's layer range M2 to M3 at the floorplan, kept in the database for every later
       reroute; the longest is 8.8 um. ``check-final-targets`` fails on a bit net with wire or vias outside M1 to M3.
       On the first build, before the range, one bit net used M4.
     - ``make check-final-targets`` (fault ``idcode_net_layer``); frozen check, layers V3 to M9
   * - I9
     - The space between the pairs is not reserved, so a reroute may need a track that a neighbour holds, and the
       router would move that neighbour. Seen: a trial revision that moved 14 bits also rerouted a net of the capture
       logic onto M4.
     - medium
     - Placement blockages cover every free site of the group and one row pitch around it, and the ECO removes
       them before fill. The same trial revision then rerouted its 14 nets alone, with no change from V3 up.
     - frozen check's ``nets_rerouted`` and layer comparison; runs record Metal-programmable IDCODE
   * - I10
     - "No more rerouted nets than changed bits" had no definition; two bits swap the pins of four nets.
     - low
     - Sign-off counts nets whose wires changed, which is 2 for revision B; the spare nets carry no wire.
     - frozen check's ``nets_rerouted``
   * - I11
     - Patterns made on revision A expect its IDCODE bits; on revision B a good part miscompares. The tie-value faults
       of the changed bits swap between testable and tied.
     - medium
     - The Integration notes say that a pattern set belongs to one revision and must be simulated again on that
       revision's netlist. Chains, order and lockup latches are the same in both.
     - Integration notes, Revisions; scan flush on both netlists
   * - I12
     - The revision patch did not name the test access description, so revision B's TAP check would hold its netlist to
       revision A's IDCODE.
     - low
     - The description is generated from each revision's netlist and the patched facts (``doc/test_access.toml`` is in
       the patch).
     - the TAP check on revision B's netlist against its own description
   * - I13
     - No rule covered the 15 spare nets, each with a driver and no load.
     - low
     - None needed in sign-off: its structure check passes them. The Integration notes describe them, and LVS takes
       each as a net of one pin.
     - sign-off ``structure`` and ``lvs`` on both revisions
   * - I14
     - The revision was not held to the delivered views, so a chip might have to integrate the block again.
     - low
     - Revision B's sign-off holds its rebuilt LEF and timing models to the committed ones.
     - sign-off ``rebuilt`` of revision B
   * - I15
     - The hand-off had no procedure for a chip that wants its own code.
     - low
     - The Integration notes give the steps, the make variables, the configuration to copy and what its sign-off must
       show.
     - Integration notes, Revisions

Review of the 1.25 GHz grade
----------------------------

The plan's section on the 1.25 GHz grade and its limits were reviewed once against the requirements. Three faults
were found, none of them high.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The worst request path, ``req_valid`` to the S0 clock gate's enable, used 354 ps of the 412 ps that
       1.125 GHz leaves. At 800 ps the 450 ps input delay and 27 ps of uncertainty leave it 323 ps, and the gate's
       setup and early clock pin do not shrink with sizing or Vt.
     - medium
     - ``req_valid`` is off the clock-gate enable: the S0 payload and the hash key copies are gated by the ready
       and injection registers, and the S0 valid bit is an ungated flop. One RTL for both grades, every cycle
       latency kept, reviewed on its own (V1 to V8), both grades and revision B built and signed off again.
     - the grade's timing by class in ``func``, ``capture`` and ``bist`` at SS (runs record The 1.25 GHz grade);
       the bench on the changed RTL; both grades' whole sign-off
   * - G2
     - ``cells = 92000`` with the size check's ratio of 1.5 lets a synthesized netlist of 138,000 cells pass, three
       times the estimate.
     - medium
     - None: the locked setting is a ceiling at twice the estimate, since synthesis settings alone move the count by
       half. Growth from timing repair shows in the recorded cell counts, which the record check holds within 2%,
       and in the grade's record against the 1.125 GHz grade's.
     - sign-off ``size`` and ``record`` of both grades; runs record The 1.25 GHz grade
   * - G3
     - ``macro_mw = 3.0`` was added on top of the macro's Liberty power, which already gives 3.0 mW at 1.125 GHz, so
       each macro counted about 6.3 mW and the drop was judged at about 27 mW over the peak.
     - low
     - ``macro_mw`` is gone from both grades' locked limits, so each macro counts its Liberty power at the
       workload's clock. The 1.125 GHz grade's power and drop are recorded again.
     - sign-off ``power`` and ``ir`` of both grades, recorded

Review of the ungated S0 enable
-------------------------------

The change that takes ``req_valid`` off the S0 clock gate (the S0 payload and the three hash key copies gated by
``req_ready`` OR the replay injection, the S0 valid bit an ungated flop) was reviewed against the requirements, the
Interface and the Specification, including the 1.25 GHz grade's timing budget. We worked through every reader of
``s0_request``, ``s0_valid`` and ``hash_key``, ordinary traffic at full rate, long stretches of ``req_ready`` high with
no request, a replay injection, write-slot and walker bubbles, the window reservation with a stale payload, the
clock-gate force and ``scan_en``, reset, BIST and quiesce, four-state simulation, power, names, scan and the timing
of both layouts at 800 ps. We ran the 12 bench runs on a copy of the testbench that drives the request pins to X, and
then to random values, whenever ``req_valid`` is low, on the RTL before and after the change, and timed the request
ports on the 800 ps layouts of both with the layout tool's timer, which read the unchanged layout's worst path within
0.3 ps of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - The Specification (Clock gating) gives as the reason for the change that the path from ``req_valid`` to the
       S0 gate lacked 31 ps at 800 ps, of which sizing and a lower Vt could give about 25 ps. The runs do not show
       that. A layout of release 1.3's RTL built for 800 ps met setup in ``func``, ``capture`` and ``bist`` at SS
       (sign-off slack, electrical and clock checks), with the worst path of the whole block on exactly that gate
       at +14.9 ps, the three key-copy gates at +15.9 to +17.1 ps and ``req_valid`` to the lookup counter at
       +22.0 ps, and SLVT at 8.6% of cells. The 31 ps is the release layout's 889 ps slack less 89 ps. That layout
       timed at 800 ps read -36.6 ps on the gate, and -33.9 ps on the counter, which has no gate. On the changed
       RTL's 800 ps layout the worst request path is ``req_key`` to the S0 payload at +31.1 ps and the worst of the
       block is in the window (``s4_row_key``) at +23.8 ps.
     - medium
     - The Specification (Clock gating) now gives the measured figures and calls the change a gain in margin. The
       change is kept, as the plan asks, and the 1.125 GHz grade and revision B are signed off and recorded again.
       The runs record gives the slack by class before and after.
     - both grades' sign-off slack by class in ``func``, ``capture`` and ``bist``; the grade's runs record,
       before and after
   * - V2
     - "Request pins reach only flop inputs" holds in the letter only. ``req_valid`` reaches the 32 D pins of
       ``u_regfile.g_counter[0]``, at the south centre, through the AND with the ready register, the saturation
       test and the enable multiplexer: 10 cells and 213 ps from the pin on the changed layout. The
       Pipeline table says the request pins go straight into flops at the west edge. This is now the only deep
       path of ``req_valid``. It meets at +44.1 ps on the changed layout, but it was -33.9 ps on the release
       layout timed at 800 ps.
     - low
     - None in the RTL, since no path report shows that the layout cannot meet it: it met at 800 ps on every
       layout built for the grade. The Specification (Clock gating) names the counter path. Counting from a
       registered accept, one cycle later, stays the fix if it ever binds.
     - bench ``apb`` and ``workload`` counter checks; sign-off slack, port class
   * - V3
     - Nothing in the project loads S0 with anything but zeros between requests. The testbench drives ``req_key``
       and ``req_tag`` to 0 and ``req_learn`` low whenever ``req_valid`` is low, and the reset check holds every
       input at 0 with acceptance off. A sequential comparison of the old RTL against the new netlist ended
       without an answer within its budget, so the port behaviour rests on simulation. On our copy of the
       testbench all 12 runs passed on both RTLs with the pins at X and at random values between requests, with
       the same figures. The S0 key was X on up to 92,206 edges with ``s0_valid`` low and never with it high, S1
       never held X while valid, and no response output or ``req_ready`` was X after reset.
     - low
     - A four-state check of the project's own runs every bench run on the RTL with the request payload pins at
       X between requests. It fails unless every run passes, and on any response output or ``req_ready`` unknown
       after a full core reset or an S1 payload unknown while valid. Random values between requests and the
       netlists are not covered.
     - ``make idle-x-check``, which fails with ``tests/cases/idle_x_reservation.patch`` and
       ``tests/cases/idle_x_key_copy.patch``
   * - V4
     - Between requests with ``req_ready`` high, the 127 S0 flops, the 312 key-copy flops and their four gates
       now clock every cycle, and the four hash units follow the pins. In the workload run that happened on 395
       of 5,543 cycles with the pins at 0, so the workload's power and the IR figure move by well under 1%, and
       the peak case, in which every cycle loads S0, is unchanged. In an enabled block with no traffic the
       clocking costs about 1 fJ per flop a cycle from the kit's Liberty and the gated clock nets, about 0.6 mW at
       1.25 GHz against the release's 80.6 mW peak, and more when the parser toggles the pins.
     - low
     - None in the RTL. The Integration notes say that the request pins may carry any value between requests and
       that holding them steady saves the hash units' power.
     - sign-off power and IR of both grades on the workload; Integration notes
   * - V5
     - The Interface (Requests and responses) says key, tag and opcode are sampled at the accepting edge only.
       The outcome still depends on them only there, but S0 now loads them at every edge with ``req_ready`` high,
       so a chip-level four-state simulation shows X inside the block between requests.
     - low
     - Add one sentence: between requests the pins may carry any value, X included, and it has no effect at the
       ports.
     - Interface; the check of V3
   * - V6
     - The shift-mode comment in ``constraints/montbard_ft.sdc`` still says the request and APB inputs feed D pins
       and one gate enable. They now feed no gate enable. The exception's gate-enable pins match objects, so
       nothing fails, but the written reason is wrong.
     - low
     - Change the comment to D pins only. The exception may keep its pin list.
     - ``make check-shift-exception``, which fails on any other kind of endpoint
   * - V7
     - Mutant 27 (``rtl/ft_window.sv:202``, bit 0 of a constant in ``entry_location``) was proved equivalent on
       the unchanged RTL and survives on the changed one, because its proof now ends at the prover's 20 s CPU
       limit without a result. The window logic is the same and S1 sees the same requests, so we expect it is
       still equivalent and no test can catch it.
     - low
     - None in the design. Listed as survivor M4. A longer proof was not run: 15 minutes of a separate property
       check (ABC's pdr) on the same problem ended with neither a proof nor a counterexample. M4 gives a later
       attempt.
     - sign-off mutants
   * - V8
     - The committed timing models are release 1.3's. ``req_valid`` now ends at flop D pins only, so its arcs
       change, and sign-off ``rebuilt`` holds revisions A and B to ``views/`` until the views are committed
       again. The LEF abstract is unchanged, since pins and blockages are.
     - low
     - The views are committed again from the new layouts. The release notes say that the timing models change
       and the LEF does not.
     - sign-off ``rebuilt`` of both revisions

Checked and found sound: ``req_ready`` and the injection are never set together, so the multiplexer always loads
the replay on an injection. A bubble closes the gate and leaves ``s0_valid`` low. The reservation term
``s0_valid`` AND NOT ``s0_request.replay`` is 0 with a stale or unknown payload. The only other reader of the
payload and key copies is S1, whose gate is ``s0_valid``. The clock-gate force and ``scan_en`` open the gate as
before while acceptance is held off. ``s0_valid`` is reset and the payload is not, as before. Quiesce, BIST and
``pipe_idle`` read ``s0_valid`` alone. The bench figures are unchanged (hit latency 7, chain step 2, throughput 941
per mille, BIST 5,410 cycles). Both 800 ps layouts have 12,700 flops, 50 clock gates and 2 lockup latches, so
``SCAN_CHAIN_LENGTH`` is unaffected. No script, constraint or sign-off file named ``u_s0``, and the five fault
patches still apply.

Review of revision C
--------------------

The plan for revision C, clearing reads of the seven counters at an alias range made as a functional ECO on the
released layouts, was reviewed once with the released Interface, Specification and register file as context. The
review looked for faults at limits, errors, resets and mode changes and against the timing budgets. Five faults
were found, none of them high.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - A clearing read of a counter at 1,000,000 is taken by the core, which restarts the counter, and then
       ``apb_presetn`` falls. The acknowledge returns to an APB side that no longer owns the transfer, so the value
       is dropped, and the master's retry reads only the events since the restart.
     - medium
     - None in the logic, since a command that has reached the core completes there exactly once. The loss is
       stated in the Interface's counters section and in the APB reset's row, and the Integration notes tell
       software to treat an APB reset as a gap in its statistics.
     - revision C's bench ``resets``: an APB reset alone in each of 12 ``apb_pclk`` cycles of a clearing read,
       then the next read, against the model (4 counts lost in the core, 8 reads finished)
   * - E2
     - The plan had software tell revision C by IDCODE version 3, but IDCODE is read only through the TAP, which the
       chip wires to its test network, so the statistics driver on APB cannot read it.
     - medium
     - Software reads an alias. Revisions A and B end it with ``apb_pslverr``, because the address is not in their
       map, and revision C returns a count. IDCODE version 3 stays for test.
     - revision C's bench ``apb`` (clearing and plain reads, alias writes); the released bench's ``apb`` (every
       alias read and write ends with ``apb_pslverr``)
   * - E3
     - About 32 gates a counter on the next-state inputs change about 450 nets before any rip-up, and the 1.25 GHz
       grade's only ECO trial ripped up 3 neighbours for 2 moved nets, so a goal of 600 rerouted nets would fail.
     - medium
     - The change is made with the fewest nets. The netlists have no zeroing net per counter: one tree of buffers
       and inverters carries core reset OR ``counter_clear`` to all seven counters, with pins of several counters
       on each net. Each counter's pins on that tree move to a zeroing net of its own, which the strobe joins, and
       only bit 0 gets a gate, for its increment. The goals on cells added and nets rerouted come from a trial on
       each grade.
     - runs record Revision C; sign-off ``frozen`` and ``goals`` of both revision C configurations
   * - E4
     - A mode bit ``CTRL.read_clear`` is rewritten by every ``CTRL`` write, so a control driver that resumes traffic
       with ``CTRL = 1`` turns clearing off, and a poller that adds its reads counts 1G + 2G + 3G for 3G events.
     - low
     - Clearing reads are an alias range (0x0C0 to 0x0D8) with no mode bit. No flop is added, so the clock tree and
       the scan chains stay as they are.
     - revision C's bench ``random`` (``CTRL`` writes in mid-poll, clearing reads that add up to every event);
       sign-off ``frozen`` (clock tree kept)
   * - E5
     - The 3.8 s saturation bound holds at 1.125 GHz only. A counter that counts every cycle saturates after 3.44 s
       at 1.25 GHz.
     - low
     - The bound is given for each grade (2^32 cycles: 3.82 s at 889 ps, 3.44 s at 800 ps) wherever software is
       told how often to poll.
     - Integration notes, section Counters and revision C; Interface, section Counters

Checked and found sound: a clearing read in the same cycle as an increment (the old value is read and the counter
restarts at 1), against ``counter_clear`` (a registered pulse a whole handshake away from the next access), against
a core reset (the reset wins), at saturation, one register access per transfer, the IDCODE version 3 value and the
order of the revision script after the ECO, the LEF of an ECO routed on M1 to M6, and one gate level in the counter
and port classes at 800 ps.

Review of revision D
--------------------

The plan for revision D, the 1.125 GHz grade built again from its RTL with gated macro clocks, gated register
groups that hold and a clock tree built for power, was reviewed once with the power baseline, the Specification and
the released Interface as context. The review looked for faults in ordinary operation, at limits, resets and mode
changes and against the budgets. Three faults were found and one figure was corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - With the block idle and the clock-gate force set, as the Interface allows, software writes ``ENTRY_SEL`` or
       reads a seed. A register that holds only through its gate is clocked at every edge under the force and takes
       whatever its D input carries, so the seed read returns the last word written, and after the force is cleared
       every key hashes to other buckets and is learned twice. A proof with the force held at 0 misses it.
     - high
     - Every newly gated register keeps its exact load condition on its D input, so its gate saves clock power and
       nothing else. The proof against revision C leaves the force and ``scan_en`` free.
     - ``make revd-rtl-equivalence`` (revision D's RTL equal to revision C's at every port, register and macro pin
       with the force and ``scan_en`` free, k-induction on yices), which fails on seed words held only through their
       gates; revision D's bench ``tap`` (seeds, counters, ``ENTRY_SEL`` and ``ENTRY_DATA`` read under the force, then
       traffic against the model after it is cleared); sign-off fault ``revd_seed_hold_gate``
   * - D2
     - A spill decided in S5 loads the free bitmap and the window's entry states at the next edge. That condition is
       the resolve's output, with +44 ps (window and resolve) and +34 ps (free bitmap search) at the flops and less
       at an earlier gate clock pin, so 100 ps at the gate cannot hold. Registering it loads a cycle late, and two
       spills in consecutive cycles take one chain entry. The lookup counter's exact condition includes
       ``req_valid``, against row G1's rule.
     - medium
     - With the exact condition on D (D1), a gate's enable is a superset taken from registers a stage earlier: a
       learn or replay held in S4 for the window, its queues and the free bitmap, and the ready register with the
       low counter bits all ones for the lookup counter. No request pin reaches an enable.
     - sign-off ``slack`` of ``montbard_ft_revd`` (gating checks at SS and FF); slack by class against release
       1.5.1's in runs record Revision D (new register gates +107.7 ps at worst); revision D's bench ``chain`` (257
       spills, nine pairs in consecutive cycles)
   * - D3
     - Once gated, the chain bank's Liberty power falls from about 3.2 to about 0.4 mW and each main macro's to
       about 2.8 mW, so the drop would be judged with about 23 mW in the macros, not the requirements' 3 mW a macro
       (27 mW).
     - medium
     - Revision D's limits add 3 mW to each macro (``macro_mw``), so none counts less than 3 mW, and its power goal
       is ``power_mw`` less the 27 mW added.
     - sign-off ``ir`` and the goal ``workload_power_mw`` of ``montbard_ft_revd`` (runs record Revision D)
   * - D4
     - The groups named add up to 2,346 registers and about 3.2 mW, not 2,762 and 3.8 mW.
     - low
     - The plan names 2,762 as all candidates and the named groups as 2,346, with a saving of 3.2 to 3.8 mW. The
       power goal still holds (about 42.6 to 43.2 mW expected).
     - ``make power-baseline``: revision C against revision D by group and unit (runs record Revision D)

Checked and found sound: the macro gating saving (3.03 mW a macro clock, about 6.6 mW at the workload and 27 mW
idle), the workload and idle targets with the corrected count (about 43 mW and 7 mW), chip enables from registers
(about 740 ps at the gate), shift with ``scan_en`` opening every gate and the wrappers holding the chip enables low,
hold between domains through the lockup latches, core, APB and TAP resets, the counters' clear and clearing reads,
indirect access, BIST and its cycle count, the chains, and the outline.

Found by the models and the testbench
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The crossing model's counterexample. An APB read is acknowledged by the core just before a core reset. The
       reset clears the core side's read data register while the acknowledge is still on its way, so the transfer
       ends on the APB side with cleared data and no ``apb_pslverr``.
     - high
     - The core side's read data register is loaded only by an access and is not reset.
     - ``make model``, ``+test=resets`` (core reset in each ``clk`` cycle of an APB transfer)
   * - V1
     - The SCAN_CTRL clock-gate force set during traffic clocks every gated group in every cycle. Groups that hold
       their contents only through their gate are overwritten, and learns are corrupted.
     - high
     - No request is accepted while the force is set, and the Interface states that software sets it only while
       ``STATUS.idle`` is 1 with acceptance stopped.
     - ``+test=tap`` (clock-gate force set with traffic offered, every response and the table checked)
   * - V2
     - A TMS reset from Exit1-DR or Exit2-DR passes through Update-DR. With events raised at every Update-DR, such a
       reset with BIST_CTRL bit 0 shifted in started BIST and erased the table, or loaded SCAN_CTRL.
     - high
     - TAP events are raised only when the controller goes from Update-DR to Run-Test/Idle.
     - ``+test=tap`` (a TMS reset from Exit1-DR with the start bit shifted in, BIST status checked unchanged)
   * - V3
     - The seed and entry-data registers were written by a variable part-select. One netlist reader turns it into a
       select at a negative start, which one simulator reads as no shift, so in that simulation every word above 0
       was stored as zero and a spill that relied on an indirect write of word 3 lost its chain link.
     - medium
     - Words are written through a decode against constant word numbers, which every reader and simulator take alike.
       Silicon and the RTL simulation were correct before.
     - sign-off mutant check (bench on the netlist reader's RTL), ``+test=apb`` (random seeds read back and checked
       through placements)
   * - V4
     - The BIST running flag sent to the TAP's status synchronizer was decoded from several maintenance registers, so
       it could glitch into the synchronizer's first stage.
     - medium
     - The flag is registered in the core before it crosses.
     - sign-off ``crossings``
   * - V5
     - A synchronizer's first stage was stitched as the last flop of its clock domain's stretch of chain, so it fed
       a lockup latch as well as its second stage.
     - medium
     - The stitch script never ends a domain's stretch on a synchronizer's first stage, looking through buffers and
       inverters.
     - sign-off ``crossings``, scan shift check through every chain
   * - M1
     - Mutant survivor: the test enable of the clock gate of one channel-key register inverted. The register then
       loads in every cycle, but it reloads the key it holds, since its data changes only with a valid request.
     - none
     - None needed: argued equivalent at the ports. The gate saves power only.
     - sign-off mutant check (survivor)
   * - M2
     - Mutant survivor: the chain-write pending flag of one window entry updated on the wrong condition, which
       leaves it at 0. A spill's chain write goes through the walker's port ahead of any walker read, one a cycle,
       so it is never later than the spill's main write, and the entry becomes written at its main write either
       way.
     - low
     - Listed as a weakness: the chain-write pending flags decide nothing. Not removed, since the RTL is frozen.
     - sign-off mutant check (survivor)
   * - M3
     - Mutant survivor: on allocation into one window entry, the location is loaded from the bus that marks
       waiting entries instead of the allocation's. For a placement both carry the new location. A waiting entry's
       location is never read before a placement or the walker overwrites it and sets its found flag.
     - low
     - Listed as a weakness: the allocation's location bus, which differs from the marking bus only for waiting
       entries, decides nothing. Not removed, since the RTL is frozen.
     - sign-off mutant check (survivor)
   * - M4
     - Mutant survivor: bit 0 of a constant inverted in the allocation's load of a window entry's location
       (``rtl/ft_window.sv``, the ``entry_location`` register), which turns on the mark write during the
       allocation into window entry 21, so that the entry loads ``mark_location`` instead of ``alloc_location``.
       The resolve stage drives both with the new location for a placement or a spill. They differ only for a
       request sent to the walker, where ``alloc_location`` is 0. A waiting entry's location is read only through
       ``walker_location`` while ``found`` is set, the load clears ``found``, and only a mark sets it, in the same
       edge that writes ``mark_location``. Head correction and the chain write read the location of live spills
       only.
     - low
     - None: no output can change, so no test can catch it. The mutant check proves it equivalent on revision C's
       RTL in both grades, and on the released RTL its proof ends at the check's time limit, so sign-off counts it
       as a survivor there (V7). ``tests/cases/window_location_mutant.sby`` proves it equivalent on the released RTL
       with ABC's pdr (4 to 7 minutes). The window miter states the invariant as an assertion: entry 21's two
       locations differ only while ``found[21]`` is 0 and the entry is neither PLACED nor WRITTEN (FREE included,
       since a walk that ends without a find frees the entry with the stale location). It assumes two facts that
       the file's ``lemmas`` task proves on the pipeline: a placement or spill carries one location on both buses,
       and the chain write queue never holds a second slot. The same task proves that resolve and the walker read
       the locations only under ``placed`` and ``walker_found``, and a yosys query shows that they are the only
       readers. The miter without the facts, or with a wrong location, fails. The proof starts from zeros (runs
       record Mutant survivors, second part).
     - sign-off mutant check (survivor on the released RTL, proved on revision C's); ``make mutant-proofs``:
       ``window_location_mutant.sby``
   * - M5
     - Mutant survivor of the 1.25 GHz grade in release 1.4: ``~s0_valid`` stuck at 1 in ``pipe_idle``
       (``rtl/ft_pipeline.sv``), so that idle ignores a request held in S0 alone. The ``apb`` test caught it at
       889 ps but not at 800 ps, and with another simulator seed it missed it at 889 ps as well, so the catch rested
       on where the clocks happened to meet.
     - low
     - A test of the ``apb`` run sends lookups exactly every 7 cycles, so that each new request sits in S0 alone for
       a cycle, and shifts the stream one core cycle against ``apb_pclk`` over 21 rounds, so that STATUS is read in
       every cycle of the hand-over. Every read must show idle 0. The mutant now fails the run at 889 ps and at
       800 ps, with seeds 1, 2, 3 and 7, and the 1.25 GHz grade scores 27 of 30.
     - bench ``apb``; sign-off mutant check of both grades
   * - M6
     - A second draw of mutants (``--seed 2``, not the draw that sign-off judges) scored 25 of 30 on the released
       and on revision C's RTL, one below the bar, and 17 of 20 in control. Two earlier survivors (a walker response
       held back behind a full-rate stream, and the core's SCAN_CTRL copies across resets) were answered by tests in
       the ``walker`` and ``tap`` runs. Eight remained: 0, 25 and 101 (window entry 18's ``chain_done`` compare
       inverted, entry 19's ``superseded`` stuck at 1, entry 23's ``spill_q`` stuck at 0), 5 (bit 3 of the main
       write queue's write pointer stuck at 0 in its compare with position 23), 11 (as M1, the key register of
       channel 0), 29 (the REPLAY compare in one entry's ``waiting``), 93 on the released RTL and 94 on revision
       C's (the inverted reset gating the walker's take of entry 12) and 97 (``func_ce`` of one main macro stuck
       at 1).
     - low
     - Mutants 0, 25 and 101 are caught by a test of the ``window`` run. The first spill of a bucket is allocated
       behind 0 to 24 waiting walks, so that it takes each window entry in turn. A lookup of its bucket follows three
       cycles later, before the new head is written, and must walk, and the window must then empty. Mutant 5 is
       proved equivalent, since the pointer never passes 24 and the compare still matches position 23 alone.
       Mutant 29 was argued equivalent on the Specification's claim that seeds are static while requests flow, which
       is not so (M8), and the ``walker`` run now catches it. Mutant 11 is proved equivalent while the clock-gate
       force is low (``channel_key_mutant.sby`` with ``resolve_compare.sby``). With the force set, resolve, the
       write ports, the walker and the response are proved to pass on only what a valid bit carries, and the window
       is proved to hold no placed or waiting entry, but the window lemma that joins them is undecided in three forms, so that case
       stays argued. Mutant 97 (98 on revision C) holds macro 6's chip enable high, which changes only the macro's
       output after idle edges. ``func_ce_mutant.sby`` proves the read register and the indirect capture with the
       force low, and with it set the mutant meets the same open case. Mutant 93 (94) keeps entry 12 in WAIT while
       it is walked. ``walk_take_lemma.sby`` proves that no placement can mark entry 12 while the walker holds it,
       so the marks agree, and that ``queued`` reaches only the marks is shown by a yosys query. The window
       reservation (``walk_window_bound.sby``) and the walk queue lemma that it needs, that the walker takes only
       waiting entries (``walk_queue_lemma.sby``, with ghost queue positions), are proved as well, but the window
       miter of the design against the mutant is undecided in its S4 query registers, so the mutant stays proved
       in part.
       The draw scores 28 of 30 and 18 of 20 on both RTLs (runs record Mutant survivors, second part).
     - ``+test=window``, ``+test=walker``; ``make mutant-proofs``: ``slot_queue_mutant.sby`` (mutant 5),
       ``channel_key_mutant.sby``, ``resolve_compare.sby`` and ``func_ce_mutant.sby`` (mutants 11 and 97 with the
       force low), ``resolve_force.sby``, ``force_ports.sby``, ``force_walker.sby``, ``walker_read_force.sby`` and
       ``force_idle.sby`` (pieces of the force case), ``walk_take_lemma.sby``, ``walk_window_bound.sby`` and
       ``walk_queue_lemma.sby`` (mutant 93 in part); the second draw, run outside sign-off
   * - M7
     - A third draw (``--seed 3``) scored 24 of 30 on both RTLs, and 16 of 20 in control on the released RTL and 17
       of 20 on revision C's. Survivors: 4 (as M1, the read register of ``u_table1_way1``), 5 (bit 108 of the free
       bitmap written on the wrong condition by a chain-bank write), 25 (the WALK compare in entry 11's
       ``waiting``), 27 (entry 9's own-entry compare made against slot 1), 28 (entry 22's placed flag read from a
       state past the last entry), 30 (way 3 of ``last_fills`` held on), 94 (the first stage of the core's request
       synchronizer left out of the core reset), 95 (bit 1 of the clear's row counter inverted), 96 (the walker's
       ``entry_valid`` stuck at 1) and, on the released RTL only, 104 (every ENTRY_DATA write also written into
       ENTRY_DATA3).
     - low
     - Six are caught by new tests. The ``chain`` run ages out an entry of a long chain with the chain bank full.
       With only its valid bit cleared, the walker must pass over it (96). Once it is unlinked and freed, one spill
       takes it and the next finds the bank full (5). The ``walker`` run queues a lookup 0 to 12 walks behind a learn
       of its key that is placed in the main table (27). The ``window`` run deletes the key of the last placement by
       an indirect write and learns into its buckets again, for each way (30), and the spill test of M6 catches 28.
       The ``apb`` run writes ENTRY_DATA from word 3 down and reads all four back (104), and checks a clear at rows
       0, 128, 192, 224, 240, 248, 252, 254 and 255. Mutant 94 is proved equivalent. It differs only if the APB
       request is high at the last edge of a core reset. The APB side drops it within 3 ``apb_pclk`` cycles of seeing the reset, and a reset
       lasts at least 32 ``clk`` and 6 ``apb_pclk`` cycles. ABC's pdr proves every output of the reset synchronizer
       and both halves of the handshake equal to the design's under the Interface's clocks and reset length, which
       the proof assumes: 4 or 5 ``clk`` rises between two ``apb_pclk`` rises (``clk`` at 1.125 or 1.25 GHz,
       ``apb_pclk`` at 250 MHz, any phase), and ``rst_n`` low for at least 32 ``clk`` cycles. With a reset of 8
       ``clk`` cycles, or with the second stage's reset lost as well, the same miter fails. Mutant 25 (a walking
       entry dropped from ``waiting``) is caught by the seed change test of the ``walker`` run (M8). Mutant 4 is
       mutant 11 of M6 for the read register of macro 3 (``u_table1_way1``), proved with the force low by
       ``way_read_mutant.sby`` with ``resolve_compare.sby`` and argued with it set, as mutant 11. Mutant 95
       inverts bit 1 of the clear's row counter, so the clear writes the 256 rows in another order over the same 256
       cycles. ``clear_order_mutant.sby`` (k-induction) proves the maintenance engine's outputs, the table outside a
       part-done clear and the macro outputs equal except after a clear cycle, and ``clear_order_quiet.sby`` (ABC's
       pdr) that no read register is enabled then. That proves it with the force low. With the force set during a
       clear, the way read registers load the old rows, which is the case of mutant 11 again. The draw now scores 29
       of 30 and 18 of 20 on both RTLs.
     - ``+test=chain``, ``+test=walker``, ``+test=window``, ``+test=apb``; ``make mutant-proofs``:
       ``way_read_mutant.sby`` and ``resolve_compare.sby`` (mutant 4 with the force low),
       ``request_sync_mutant.sby`` (mutant 94), ``clear_order_mutant.sby`` and ``clear_order_quiet.sby`` (mutant 95
       with the force low); the third draw, run outside sign-off
   * - M8
     - The Specification said that the seeds are static while requests flow, since they are written only while
       ``CTRL.enable`` is 0. Walks accepted before the write are still in flight, though, and a walk's replay is
       hashed again with the new seeds. A request accepted after the write can then find its sub-table 0 bucket
       without a chain while an older request of its key still waits for the walker. Rows M6 and M7 had argued
       mutants 29 (second draw) and 25 (third draw), which drop a replaying or walking entry from ``waiting``,
       equivalent on that claim. In this sequence the Interface's latency of a miss whose chain is empty also
       disagreed with its rule for a request behind a walk of its key.
     - low
     - The design already sends such a request to the walker behind the older one, as the rule for requests that
       meet asks, and the testbench ranked that rule first. The Specification (Hash) and the Interface (Latency and
       order) now say so. The ``walker`` run writes a seed while a request of a key walks from each window entry in
       turn and sends requests of that key during the walk and in every cycle that meets its replay. Both mutants
       fail it (runs record Mutant survivors, second part).
     - ``+test=walker``; the second and third draws

Mutant draws
~~~~~~~~~~~~

Sign-off judges the default draw. The second and third draws were run with ``--seed 2`` and ``--seed 3`` on the
same RTL, before the tests of M6 and M7 (commit dc96f26), after them (commit e40ec2b) and after the seed change test
of M8 (commit 744621e). Scores are caught of 30 over all modules, then caught of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 12 12 34

   * - draw
     - RTL
     - dc96f26
     - e40ec2b
     - 744621e
     - survivors at 744621e, and their answer
   * - default
     - released, both grades
     - 27, 20
     - 27, 20
     - 27, 20
     - 4 (M1), 25 (M2), 27 (proved, M4)
   * - default
     - revision C, both grades
     - 28, 20
     - 28, 20
     - 28, 20
     - 4 (M1), 25 (M2)
   * - seed 2
     - released
     - 25, 17
     - 27, 18
     - 28, 18
     - 5 (proved); 11, 97 (proved with the force low); 93 (in part)
   * - seed 2
     - revision C
     - 25, 17
     - 27, 18
     - 28, 18
     - 5 (proved); 11, 98 (proved with the force low); 94 (in part)
   * - seed 3
     - released
     - 24, 16
     - 28, 18
     - 29, 18
     - 4, 95 (proved with the force low); 94 (proved)
   * - seed 3
     - revision C
     - 24, 17
     - 28, 18
     - 29, 18
     - 4, 95 (proved with the force low); 94 (proved)

Survivors in control logic follow the semicolon. The control draw of the second seed depends on which mutants the
earlier ones hit, so the ``func_ce`` mutant was 97 on the released RTL, then 96, and 97 again at 744621e, and 98 on
revision C's. The default draw's first figures are those of release 1.5's sign-off. Coverage at 744621e is 99.39%
of lines and 99.30% of branches on both RTLs (98.60% of branches before M6).

Found in closure and hand-off
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - Timing-driven placement pulled the outer channels' comparators and read registers into the centre of the
       logic band, so their read buses crossed the macro row and global routing needed all its extra passes around
       the window.
     - medium
     - Each channel's own cells are fenced into it for global placement. 1,137 tracks of overflow were left in two
       clusters of window entry registers, which detailed routing clears; rows L6 and L7 took them to 20 tracks, over the macros.
     - runs record Global routing, router violations in sign-off ``routing``
   * - L2
     - Hold was repaired to 10 ps on estimated wires, and the routed layouts kept 0.3 ps and 5.4 ps at FF.
     - medium
     - A post-route ECO repairs hold to 15 ps on extracted parasitics at both corners.
     - sign-off ``slack``, the ECO's report
   * - L3
     - The hand-off SPEF came from the layout tool's own extraction, with 8.3% more capacitance per net than
       sign-off's, and the written SDCs referred each budget to a register 9 to 11 ps before the clock mean.
     - medium
     - The views are extracted as sign-off extracts, and the SDCs pick the reference register with the SPEF and all
       three corners loaded.
     - ``make check-timing-model``, ``make check-views-sdc``
   * - L4
     - The mutant record argued the ``scan_en`` term of a macro's enable unobservable, but the netlists take
       ``scan_en`` from the bench.
     - low
     - The bench drives ``test_mode`` and ``scan_en`` high with the clocks running and checks the table afterwards,
       which kills the mutant.
     - ``+test=bist``, sign-off mutant check
   * - L5
     - March C- with one data background misses an idempotent coupling fault between two bits of one word when both
       bits have the same parity, because both backgrounds write them equal.
     - low
     - None: the algorithm is the specification's. The bench plants coupling between words, which it detects.
     - ``tests/cases/bist_fault_missed.args`` (the missed case, kept as a failing input)
   * - L6
     - 4,992 of the 5,985 hold buffers that the tree stage inserted served scan hops. Chains followed placement, so
       most hops joined registers of different clock gates, where the derate below the trees' common point outweighs
       a lightly loaded QN, and the buffers crowded the window slices that global routing could not clear.
     - medium
     - After the tree, each chain is ordered again within windows of 512 flops by predicted hold slack; the tree
       stage then inserts 889 hold buffers, and global routing ends with 20 tracks of overflow.
     - runs record Global routing, second part; scan flush of the final netlist; sign-off ``slack``
   * - L7
     - The flow timed ``scan_en`` against ``clk`` with a minimum delay of 0, although the interface gives it as a
       static pin and every sign-off mode holds it constant, so hold repair delayed it at every scan flop and clock
       gate.
     - low
     - The flow bounds it at 889 ps from the pin without a hold check, as it does ``test_mode``, and the interface
       and integration notes say when it may change.
     - runs record Global routing, second part
   * - L8
     - Pins were placed after the first global placement, so any change of placement moved them: 267 of the 297
       pins moved between release 1.0 and the first layout of rows L6 and L7, and the die grew 0.054 um wider with
       the netlist.
     - medium
     - The die, the core and every pin are held at release 1.0's (``flow/outline.tcl``); the floorplan stops on a
       port without a pin there, and the rebuilt LEF equals release 1.0's.
     - sign-off ``rebuilt`` (the committed LEF equals the built one)
   * - L9
     - Placement's repair buffered the long scan input nets, so the tree stage, which buffered only bare ports, left
       their first cells up to 93 um from the pins, and the timing view of ``scan_in[11]`` lumped that wire at the
       chip's driver, 5.1 to 5.6 ps off the block.
     - low
     - Every input whose first cell stands over 10 um from its pin gets a buffer beside it, and its net is kept
       from repair.
     - ``make check-timing-model``
   * - L10
     - The macro grid's stacks from M5 to M8 had eight rows of cuts on 120 nm straps, so their M6 pads stood 0.60 um
       high in a row every 4 um over each macro, and over a macro M6 is the only layer that crosses from channel to
       channel. Global routing ended with 20 tracks of overflow, 17 of its 19 edges in those rows.
     - medium
     - The macros' M5 straps are 216 nm wide and their stacks hold two rows of three cuts; the pads are 0.13 um high,
       global routing ends with no overflow after 4 extra passes, and the static drop fell.
     - runs record Global routing, third part; layout log; sign-off ``ir``
   * - L11
     - The post-route ECO extracted with the layout tool, whose parasitics carry 8.4% more net capacitance than
       sign-off's, so its hold at FF read up to 1.5 ps above sign-off's and the signed-off hold fell below the ECO's
       15 ps (13.5 ps on release 1.1).
     - low
     - The ECO extracts as the hand-off SPEF and sign-off do; sign-off reads 15.0 ps at FF.
     - runs record ECO parasitics; sign-off ``slack``
   * - L12
     - The flow's own make goes by dates, so a call for a later stage ran earlier stages again whenever a script or
       checkout was newer than their results; in a fresh clone with a copied build the finishing call rebuilt the
       layout and dropped the ECO's cells.
     - medium
     - Each stage's call names the results it starts from as old files, and finishing cleans its own results first.
     - runs record ECO parasitics (touched scripts, removed ECO report)
   * - L13
     - The 1.25 GHz grade's patched synthesis for revision C built the window's live-count adder tree anew, since the
       patch moved the design's estimated timing. Only 2 and 4 of the 17 and 19 full adders in front of
       ``used[1]`` and ``used[2]`` added the same live bits as the layout's tree, and sign-off's ``equiv`` left both
       registers undecided at its conflict limit.
     - low
     - The base synthesis writes its operator choices, and a revision's synthesis builds its operators from them. All
       adders of both cones now group as in the layout, base netlists are unchanged, and sign-off decides every
       register of both grades' revision C.
     - runs record Revision synthesis and sign-off equivalence; sign-off ``equiv`` and fault ``eco_counter_left``
   * - L14
     - In simulation of the final netlist with the kit's register models, a register behind a clock gate updates in
       the time step where its gated clock rises and can take a neighbour's new value. The power bench's first
       lookup run lost 593 of about 2,000 hits that way. The netlist is not at fault, and sign-off's ``gatesim``
       uses its own cell models.
     - low
     - The power bench compiles its own register models (``tb/asap7_registers.sv``), which update at the end of the
       time step. Any later gate-level bench of the project must do the same.
     - runs record Power baseline; ``make power-baseline`` (idle and lookup runs check every response)
   * - L15
     - The power baseline finds the clock network at 24% of the workload's power and 8.84 mW of the 41.08 mW idle
       figure at 1.125 GHz. 3,111 of 12,702 registers are clocked in every cycle, the S0 and hash key groups stay
       enabled whenever ``req_ready`` is high, and 2,762 registers are clocked in at least 90% of cycles while their
       output changes in at most 2%.
     - low
     - None in this release, which changes no layout. The runs record lists the recovery measures with their
       estimated savings and risks, led by macro clock gating (an estimate on the typical-only model) and gating
       of the holding register groups.
     - runs record Power baseline
