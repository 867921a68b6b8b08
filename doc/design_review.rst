=============
Design review
=============

Before any design work the plan was reviewed by readers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported the faults that they could show. A second review of the
fixed plan found three more. Every fault below is fixed in the specification, and each names the testbench run or
check that covers it. The testbench runs are workload, slow_luma, builder_worst, table_switch, resets, backpressure,
degenerate, apb and random. ECO B's design changed the plan in three places, E1 to E3 at the end of the table. They
came from the formal proofs, the ECO dry count and the design of the clear, and readers outside the design have not
reviewed them yet. G1 to G3 come from the review of the compact derivative's plan against its budgets, and P1 to P4
from the review of its power recovery against its budgets and at mode changes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The two passes took their copies of the similarity table about 520 cycles apart. A table change that reached
       the core 300 cycles after the upward pass started tile n was seen only by the downward pass. On a two-node
       tree with C = 0 and 100 and s going from 255 to 128, that gives D = 124 where either table alone gives 100.
       About one table change in six made while streaming split a tile.
     - high
     - The upward pass copies the table when it starts a tile's first pair, and the downward pass copies the upward
       pass's copy when it starts the same tile. Any field used by both passes follows the same rule.
     - table_switch, with commits at random times while tiles stream, inside that window too, and a scoreboard that
       accepts either table near a tile's start but never a mix
   * - R2
     - Clock gates were closed during reset, so the synchronously reset flip-flops behind them were never reset. With
       ``rst_n`` low and ``clk`` running, the sequencer went idle and closed every gate. ``disp_valid`` stayed unknown
       in four-state simulation and could start at 1 in silicon.
     - high
     - Every clock gate is held open while its domain's reset is asserted. The minimum reset length covers the gate
       latch and the reset pipeline.
     - the four-state reset simulation, and resets, from a random start state, in mid-traffic and while idle, at the
       minimum length, alone and together
   * - R3
     - The tree builder's budget was counted from a tile's first luma beat, but Kruskal cannot start before the last.
       Luma sent at the cost pace, one beat per 48 cycles, ends 3,024 cycles in and gives the tree about 6,100 cycles
       in, 2,560 cycles late on every tile. A luma source that stalls with the cost stream then gives 22 cycles per
       pixel and 52 ms a frame.
     - high
     - The budget is counted from the last luma beat. The interface states the luma lead rule, B_MAX - 510 cycles
       between a tile's last luma beat and its first cost beat, and ``luma_ready`` is high whenever an edge list
       buffer is free.
     - workload, with luma at the slowest pacing that the rule allows, holding 12 cycles per pixel; slow_luma, which
       shows a stalled cost stream with unchanged latency; builder_worst, which measures the worst tile against B_MAX
   * - R4
     - No saturating add can clip, so ECO B's sticky bit is always 0, and the OR registers planned in the base had no
       load. With every raw cost at 255 and every s at 255, U stays at or below 65,280 and D below 65,535.
     - medium
     - The specification states the bound with its proof. The base keeps every clip signal as a named net and holds
       no OR of them. ECO B builds the OR, and the integration notes say that the bit cannot be set.
     - formal proofs (``make formal``, runs/formal_no_clip.rst) that no clip rises on a sum that belongs to a node,
       with the tree induction on paper; a clip can rise on the lanes' leftover values outside a pass, so ECO B
       qualifies each clip by its pipeline stage
   * - R5
     - The clock slew target and ECO B's room at the leaves were set at the typical corner only. A leaf sized to 55 ps
       at typical reads over 60 ps at the slow corner, the macro clock pins and gate outputs had no target, and ECO B
       then loads those frozen leaves.
     - medium
     - The constraints limit slew on clock paths, and the tree meets the limit at the slow corner on every pin of the
       tree. The leaves set aside for ECO B keep their margin at the slow corner.
     - the clock slew script on the final layout at every corner and mode, in ``make signoff``, seen to fail once on
       a bad input, and the same script on the ECO B database
   * - S1
     - Pixel 0 is the root, so the upward pass reads it last while the costs of the pair after next write it first,
       and the downward pass reads position 255 last while the next upward pass writes it first.
     - medium
     - Each buffer is released on its last read, and the specification gives the legal start offsets.
     - workload and backpressure
   * - S2
     - The tree order buffer runs at its full port rate when both passes read it, and the winner buffer's
       read-modify-write also fills its port.
     - medium
     - The passes read the tree order buffer on opposite cycles.
     - workload and backpressure
   * - S3
     - At L = 7 a tile has seven pairs, so buffers chosen by pair index would put two pairs in a row into one buffer.
     - low
     - Buffers alternate by a running toggle.
     - workload and random cross many tile boundaries at L = 8; L = 7 is not built, so no run shows the odd case
   * - S4
     - A ready output taken straight from a synchronously reset flip-flop accepts one beat after the reset asserts.
     - medium
     - ``cost_ready`` and ``luma_ready`` fall with the asynchronous reset itself.
     - resets, which offers beats while the reset asserts and checks that none is accepted
   * - S5
     - The root has at most two children and every other node at most three, which sizes the sibling sums.
     - low
     - None needed, since it is a property of the grid.
     - the reference model on the trees of random and degenerate
   * - C1
     - A one-cycle gap in the cost stream moved the upward pass by one cycle, so both passes read the tree order
       buffer in the same cycles.
     - high
     - The core accepts the last cost beat of each pair in one phase of a free-running phase bit only, and refuses it
       for one cycle in the other phase.
     - backpressure, with one-cycle gaps at a pair's last beat
   * - C2
     - Similarity table writes either changed data that the core was sampling or held APB in wait states until a tile
       started, up to a whole tile period.
     - high
     - A commit register copies the table into a held copy in the APB domain and sends it by a four-phase handshake
       into a pending table in the core domain. The write is acknowledged at once, and the passes copy the pending
       table as in R1.
     - table_switch and apb
   * - C3
     - The mapping from 8-bit luma to the 5-bit weight and the order of a pixel's two edges were undefined, so the
       model and the RTL could build different trees from the same tile.
     - medium
     - The weight is min(abs(a - b), 31). A pixel's left edge is pushed before its upper edge, and each bucket is
       last in, first out.
     - the reference model and every bench run
   * - E1
     - The plan's OR tree took every clip in every cycle. Outside a pass, and in the first node's slot, the adders add
       what the lanes held before, and after a core reset that can clip (upward group adder 41,472 + 47,849,
       downward cost adder 57,346 + 9,727), so a core reset could set SATURATION.
     - high
     - Each clip counts only while its adder works on a node: the upward cost adder in stages 6 and 7, the upward
       group adder and the downward cost adder in stages 8 and 9.
     - the formal proofs' first_node tasks, which show the clips; the ECO B unit testbench's clips outside the
       qualified stages; sign-off's equivalence of the ECO B layout with the patched RTL
   * - E2
     - The plan gave each pass one register after its OR tree. The upward cost clips settle at about 1,128 ps on the
       routed base at SS, and a flag fed by a four-input OR tree in the same cycle missed setup by 66 ps.
     - medium
     - The upward cost clips of each group of four lanes are registered once before the flag. The group clips and
       the downward clips still reach their flags in the same cycle.
     - sign-off's timing of the ECO B layout at every corner
   * - E3
     - The plan sent the clear back to the flags through a synchronizer alone. After a write of 1 at W, the
       synchronized flags still read 1 until the clear has reached the core and the cleared flags have come back, so
       SATURATION set again in the cycle after W from the saturation that the write cleared.
     - medium
     - A four-phase handshake, during which no synchronized flag sets SATURATION, and the request kept one cycle
       longer for a write that meets the previous acknowledge.
     - the ECO B unit testbench, with clears in each cycle of the handshake and random clears against random clips
   * - F1
     - ECO C's plan copied the rounding with each pass's table in stage 1 and fed it straight to the lanes, which read
       it in stages 5 to 8. At full rate the last nodes of the tile before are still in those stages, so a tile
       followed by one with the other rounding took its last pair's last products with the new rounding (1 tile in
       the table switch run, 17 in the third reset run).
     - high
     - Delay registers carry each pass's copy to its products with the node: five to the upward products and the
       downward remainders' products, three to the downward shares.
     - the ECO C bench's back-to-back tiles that change rounding in the table switch run; sign-off's equivalence of
       the ECO C layout with the patched RTL
   * - F2
     - The rounding row's carry ripples through the whole product in the cycle. Driven from a spare flop through a
       buffer and an inverter, the rounding inputs missed setup by 88 ps at SS, and with one flop for four products
       by 208 ps, with 0.6 ns of slew.
     - high
     - The last delay register holds the complement and is cloned beside each product, where the base now keeps a
       spare flop for each of the 24 products, so the flop's inverting output drives the product directly.
     - sign-off's timing of the ECO C layout at every corner (+56 ps at SS)
   * - F3
     - ROUNDING resets on presetn and feeds the crossing directly, so an APB reset that lands before the core has
       taken a commit gives the core 1 in place of the committed value. The held table has no reset for this reason.
     - low
     - None: the request is held at 0 towards the core from the fall of presetn, so it needs clk stopped between
       the core's synchronizer taking the request and the core's copy. The specification, section Crossing
       recovery, states it.
     - not tested
   * - G1
     - The compact outline's 129.87 um core leaves only 15.5 um over column 1, the stack of both edge lists and the
       union-find file (114.4 um tall), and the plan found most of the tree builder above that stack in the released
       layout. The placement of the released base puts 10% of the tree builder's cell area over the stack, 12%
       beside it and 78% in the band over the raw cost and tree order columns, so the squeeze there is the band
       rather than the stack alone.
     - medium
     - The union-find file stands alone against the core's west edge with its pins east, so channel 0 lies between
       it and the edge lists and the band over column 1 grows to 44.7 um. The tree builder then puts 32% of its
       area beside the column (in channel 0 and above the union-find file), 13% over the edge lists and 55% in
       the band, at 32% density in its bins, as in the base.
     - the compact floorplan's two candidates at placement and global route and the unit density table (run record
       of the compact floorplan); sign-off's timing of the compact layout (+61.1 ps at SS)
   * - G2
     - The 47% start cannot hold in 45,100 um2: cells, taps and macros need about 24,000 um2, 56% of the
       derivative's core, while the outline stage sized for 47% and the floorplan check failed outside 47 +/- 1.5%.
     - medium
     - The outline stage takes the largest outline on the grid within the area cap for the derivative (55.7% at
       the start), and the floorplan check holds each level to its own figure, 56 +/- 1.5% for the derivative and
       47 +/- 1.5% for the base.
     - the floorplan check at both levels, which fails the base's layout at the derivative's level and a compact
       die grown by 10% (sign-off fault bad_outline)
   * - G3
     - The base's spare stage stops unless it finds 24 tied rounding inputs, and ECO C's RTL drives them all from
       three registers, so the derivative's placement stopped.
     - medium
     - The derivative keeps the 36 spare groups (692 cells) without the product pairs, and a scripted stage clones
       each group's rounding register beside each of the 24 weighted products, where the base keeps its spare
       flop.
     - the rounding clone stage, which stops unless it makes 24 clones; the rounding clone paths at SS and FF
       (setup +150.8 ps through the products and +630.1 ps into the clones, hold +16.9 ps and +19.5 ps)
   * - P1
     - A gate next to the macro cannot drive its clock pin. An ICGx1 into a 25 fF pin with its wire gives about 390
       ps of slew at SS against the 70 ps limit, the clock tree stage skips a net with one sink, and repair leaves
       clock gates and clock nets alone.
     - high
     - Each gate drives a BUFx12f of its own beside the macro pin, which drives the pin, one gate and buffer for
       each clock of the union-find file. The gates take the tree buffers' LVT.
     - the own gate slew check, which lists every gate, its buffer, its feeders and the macro pin at SS, TT and FF
       in both modes and fails where a macro pin has no gate or buffer behind it (worst 55.6 ps at SS); the own
       clock slew check (55.6 ps); sign-off's electrical and clock checks
   * - P2
     - The macro clock lead stops working when the pin hangs on a gate. The stage that takes macro pins off the
       tree looks only at the clock port's net, and a pin balanced behind its gate arrives about 200 ps after its
       drivers at SS, which brings the into-macro hold buffers back.
     - high
     - The stage takes each gate off the tree and hangs gate and buffer on the lowest tap at which the pin leads
       the macro's earliest driver by 75 ps at SS (aiming 10 ps earlier for routing), else on a macro clock root
       beside the tree's root buffer, with the register tree behind delay buffers until every lead is met (two on
       the compact layout).
     - the own macro lead check at SS and FF with hold at the macro inputs (smallest lead 88.9 ps at SS against
       75 less 10 ps, 51.5 ps at FF; hold at the macro inputs +107.2 ps at SS and +36.6 ps at FF); the hold buffer
       count by class against release 1.3 in the run record
   * - P3
     - The enable's budget left out the gate's and buffer's delay, and the edge lists' chip enable comes late from
       the union-find's decision (about 40 ps left before wiring).
     - medium
     - The budget is the period less the lead, the gate's and buffer's delay, the gate's setup and the
       uncertainty. Every enable comes from registered terms, and the edge lists' gates open on the luma write,
       the walk's read and the reader's ownership of the buffer during Kruskal.
     - the own gate enable check, the worst enable path of each gate at SS in both modes (worst +141.0 ps in
       ``func``, at a tree order gate from the walk's fetch position); sign-off's timing
   * - P4
     - Gating in the shared wrappers would change the released base, whose RTL is frozen, and its ECOs.
     - medium
     - The gating is the compact derivative's own patch on ECO C's copy, and the layout stages handle a macro gate
       only where one exists.
     - the base's and ECO A, B and C's final DEFs rebuilt after the change, byte for byte those of release 1.2
       and 1.3 (SHA-256 in the power recovery record)
