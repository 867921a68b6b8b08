Formal proof that no saturation clip rises
==========================================

The specification proves on paper, under Arithmetic and Saturation bound, that no sum of either pass exceeds
256 x 255 = 65,280 on a tile of 256 nodes with 8-bit costs. This run checks that argument on the RTL with
SymbiYosys 0.68, Yosys 0.69 (``read_slang``), Z3 4.13.3 through ``smtbmc`` and Yosys's ABC, on at most two processes. A
whole-core proof is out of reach because of the memories and the 256-node tree, so the argument is cut into four
proofs, each on one module and a wrapper in ``tests/formal`` that only instantiates the RTL and adds assumptions and
assertions. ``make -f tests/formal/formal.mk formal`` runs every task and fails on any time-out, error or
unexpected result.

Decomposition
-------------

The lane proofs are assume-guarantee proofs. Each lane is proved for every input sequence that a pass can give
it, stated by assumptions on its inputs. Beside every data register of the lane, the wrapper keeps a bound
register that is loaded in the same cycle from the same selection, with each weighted product replaced by its
operand and no saturation. Under the pass's controls these bounds are the paper's quantities, so the assumptions
are the paper's invariant, and the guarantees on the lane's outputs are exactly what the next node's assumptions
need. The induction over the tree then closes on paper as below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 20 18

   * - Proof
     - Property
     - Engine
     - Time
   * - ``weighted_product``
     - product <= value for every similarity, cost and rounding bit (full proof, no assumption)
     - smtbmc z3, prove
     - 8 s
   * - ``weighted_product exact``
     - product = floor((s x + 128 r) / 256) for every similarity, cost and rounding bit (full proof)
     - ABC: BDD collapse, then pdr
     - 9 to 14 s
   * - ``saturating_adder``
     - ``clip`` = 1 exactly when a + b > 65,535, and the sum is min(a + b, 65,535) (full proof)
     - smtbmc z3, prove
     - 1 s
   * - ``upward_lane``
     - no clip on a node's sum, U(v) <= T(v) at the result output, each group sum within the sum of T over its
       siblings so far
     - smtbmc z3, k-induction, depth 8
     - 56 to 65 s
   * - ``downward_lane``
     - no clip on a node's cost, D(q) <= U(q) + T - T(q) <= 65,280 at the cost outputs
     - smtbmc z3, k-induction, depth 8
     - 47 to 58 s

T(v) is the sum of the raw costs in the subtree of v and T the tile's total. The lanes are proved with their own
``weighted_product`` and ``saturating_adder`` instances, not with abstractions. The assertions are 1-inductive: a
run with depth 1 also passes, in 7 s for each lane. We keep depth 8 so that the base case also passes through
every value of the wrapper's cycle count, the last of which has every history register holding a node of the
pass. A cover task per lane shows that the assumptions leave the bounds
reachable: a node cost of exactly 65,280 in both lanes, a group sum of 65,025 (a product is below its nonzero
operand, so 65,280 itself cannot be reached) and a remainder of 65,025 in the downward lane, and the history paths
in use.

Assumptions on the upward lane
------------------------------

The wrapper counts cycles from the operand stage of the pass's first node, one node every two cycles, slice A
then slice B, as in the pass's schedule. It assumes:

- The children's sum comes from the history only for groups that ended inside this pass (two or three nodes back),
  and the bypass only from the second node on. The pass's decode has exactly these limits.
- The first node is the last child of its parent. It is breadth-first position 255, the last node of the order.
- The accumulator returns at most the bound given with it. The accumulator word of node v was written by this
  lane, for the same slice, from the group sum of v's children, which this proof bounds by the sum of their T.
- Every node cost bound and every group bound is at most 65,280. With the pass's routing these bounds are
  T(v) = C(v) + sum of T(c) and partial sums of T over a sibling group, so they are at most T(parent), which is at
  most the tile total of 65,280.

Assumptions on the downward lane
--------------------------------

Each node v enters with a bound on its remainder, which the paper proof sets to T - T(v), and each downward cost
of a node q carries the bound U(q) + T - T(q). The wrapper assumes:

- The first node, and no other, is the root, and the second node takes its parent's cost by the bypass, since it
  is the root's first child. History selections are limited as in the upward lane.
- U(v) plus the remainder bound is at most 65,280. The upward proof gives U(v) <= T(v), and T <= 65,280.
- The parent's bound less the node's own share wp(s(w_v), U(v)), as the lane computed it, is at most the node's
  remainder bound. This is step 4 of the paper proof: U(p) holds wp(s(w_v), U(v)) as one term and the others sum
  to at most T(p) - T(v). It needs U(p) to be the exact sum without clipping, which the upward proof gives, and one
  similarity table for both passes of a tile, which the specification's table rule gives.
- The downward cost memory returns at most the bound given with it. The word was written by this lane from a cost
  that this proof bounds.

What the proofs cover
---------------------

The clip nets are asserted in every cycle in which the adder's sum belongs to a node of the pass. The upward cost
adder works on node n in stages 6 and 7 of that node. The upward group adder and the downward cost adder finish
node n in stages 8 and 9, which are stage X of the next node's slot, including the slot after the last node. A
node's sum depends only on registers loaded by earlier nodes, so the inputs of the slot after the last node do not
matter.

Two kinds of cycle are not covered, and in them a clip net can rise:

- The first node of a pass, for the upward group adder and the downward cost adder. There the adder adds what the
  lane held before the pass, a sum that no node uses. The lanes' data registers have no reset and their clock runs
  during reset, so after a core reset these registers hold power-up values. The ``first_node`` tasks show a clip
  from such a state (upward 41,472 + 47,849, downward 57,346 + 9,727). After a complete pass the upward group
  adder starts from a cleared group sum and stays below 65,280, but that case is not proved, nor is the downward
  one.
- The cycles after a pass's last node and while the lanes idle, when the lanes keep running on the last node's
  controls until the clock gate closes. The values are not used, and nothing is proved about them.

So the property "no clip net ever rises", as the design review states it, is false for power-up states. What holds,
and what the exclusions can rely on, is that no clip rises on a sum that belongs to a node, so the saturation
multiplexer never changes a value that is stored or handed on. Mutants that change only what saturation does are
equivalent for that reason, and a toggle exclusion of the clip nets must not claim that they never rise. ECO B's sticky bit
must take each clip only in those cycles (stages 6 and 7 for the upward cost adder, stages 8 and 9 for the other
two), or a core reset can set it.

What stays on paper
-------------------

- That the pass drives the lanes as the assumptions state: the routing of children's sums and parent costs, the
  decode limits, the tree order flags of positions 0 and 255, and the memories returning what the lane wrote. The
  unit testbench checks the passes bit-exactly against the reference model, but no formal proof covers the pass's
  control.
- That the bounds are the subtree sums, and T <= 256 x 255, which is the induction of the specification's proof.
- ECO A: the lanes are proved with ``round`` tied to 0, as the base RTL has it. The paper bound holds with rounding,
  and the ``weighted_product`` proof covers ``round`` = 1, but the lane proofs must be run again on the patched RTL.

Exact formula of the weighted product
-------------------------------------

The bound needs only product <= value, but the passes are checked against a reference model that computes
floor((s x + 128 r) / 256), so the ``exact`` task of ``weighted_product`` proves that formula on the module as it
stands. Similarity, cost and rounding bit are all free inputs, so one proof covers r = 0 and r = 1. The task is part
of ``make formal``, and ``make formal-exact`` runs it alone.

The check is combinational, with 25 inputs and about 2,200 AND nodes. SAT and SMT engines could not decide it,
because the carry-save tree and Yosys's multiplier for the reference share almost no internal points to match. A BDD
needs no such points. ABC's ``collapse`` builds one for each assertion, both come out as the constant 0 in about
10 s, and ``pdr`` then closes the two outputs in frame 0. A counterexample is replayed with ``aigsmt z3``.

.. list-table::
   :header-rows: 1
   :widths: 44 28 14 14

   * - Attempt
     - Engine
     - Result
     - Time
   * - whole check, earlier runs
     - smtbmc z3
     - no answer
     - 36 min
   * - whole check, as a miter
     - ABC ``iprove``, ``dprove``, ``&cec -m``
     - time-out each
     - 300 s each
   * - 256 copies with the similarity a constant, in one miter (179,796 AND nodes)
     - ABC ``iprove``, ``dprove``
     - time-out each
     - 600 s each
   * - whole check
     - ABC ``collapse``, then ``pdr``
     - proved
     - 9 to 14 s

Earlier runs also tried ABC's pdr without the BDD step (5 minutes, no answer), a partial-product reference
(5 minutes) and z3 on one similarity at a time with constant folding (3.5 minutes for s = 0 to 63, 24.5 minutes for
s = 192 to 255). An exhaustive simulation of the 2^25 inputs and the equivalence checker were not tried, since the
BDD proof finished first.

The proof was seen to fail on mutated copies of the module and of the task, kept in the build folder
(``build/formal_exact``) and never committed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Result
   * - rounding row in column 6 instead of 7
     - FAIL in 15 s: s = 146, x = 117, r = 1 gives 66 where the formula gives 67
   * - carry out of column 15 dropped in the last carry-save level
     - FAIL in 14 s: s = 41, x = 3,328, r = 0 gives 277 where the formula gives 533
   * - ``yosys-abc`` missing from ``PATH``
     - ERROR, sby exit code 16, the target fails
   * - task time limit of 5 s
     - TIMEOUT, exit code 8, the target fails
   * - BDD size limit of 10,000 nodes (``collapse -B 10000``)
     - ``Collapsing has failed``, UNKNOWN, exit code 4, the target fails

The proof rests on Yosys's front end for both sides and on ABC's BDD package. It covers the RTL module only, and
the netlist is compared with the RTL by the equivalence check, not by this proof.

Failing variants
----------------

Each proof was seen to fail on a bad input, and these tasks are part of the make target, which expects them to
fail. Apart from ``strict`` and ``limit``, each failing variant checks only the clip nets, so that the
counterexample is a clip and not an earlier bound.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Task
     - Bad input
     - Counterexample
   * - ``weighted_product strict``
     - product < value asked for every value > 0
     - s = 128, x = 1, round = 1 gives 1
   * - ``saturating_adder limit``
     - clip expected above 65,534
     - a = 24,575, b = 40,960 sum to 65,535 without a clip
   * - ``upward_lane bound``
     - tile bound 65,536
     - cycle 1: cost 128 + children's sum 65,408 clips
   * - ``upward_lane first_node``
     - group adder checked at the first node
     - cycle 1: 41,472 + 47,849 held from before the pass
   * - ``downward_lane no_root``
     - first node without the root flag
     - cycle 3: the first node's remainder comes from a stale parent cost, and D = 31,743 + 33,823
   * - ``downward_lane first_node``
     - cost adder checked at the first node
     - cycle 1: 57,346 + 9,727 held from before the pass

Results
-------

The whole target took 134 s on commit ``8ea4760`` (``make formal``, three cores, two jobs)::

    pass  weighted_product   prove       PASS     8 s
    pass  weighted_product   strict      FAIL     1 s
    pass  weighted_product   exact       PASS    10 s
    pass  saturating_adder   prove       PASS     1 s
    pass  saturating_adder   limit       FAIL     0 s
    pass  upward_lane        prove       PASS    57 s
    pass  upward_lane        cover       PASS     3 s
    pass  upward_lane        bound       FAIL     1 s
    pass  upward_lane        first_node  FAIL     0 s
    pass  downward_lane      prove       PASS    48 s
    pass  downward_lane      cover       PASS     3 s
    pass  downward_lane      no_root     FAIL     1 s
    pass  downward_lane      first_node  FAIL     0 s

The target fails when ``sby`` is missing, which was seen with a reduced ``PATH``. Yices was not used, because the
requirements exclude it for proofs over wide sums.
