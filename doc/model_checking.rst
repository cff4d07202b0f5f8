.. ============================================================================
.. model_checking.rst : Murphi models of links, pipeline and register port
.. ============================================================================

=============================
Salvia-SGX Model Checking
=============================

1 Models
========

The ordering and credit rules of the block are checked by two Murphi models
in ``model/``. The messages model holds the broadcast, port and return links
of two tiles as messages, in any order of events. The pipeline model holds
one tile's grant pipeline and both of its credit loops cycle by cycle, with
the registers, stalls and bypasses of the RTL. A third model holds the
register port's handshake across ``reg_clk`` and ``clk`` with both resets
(Section 7). Each model is at the smallest size at which its requests
collide. The models are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Holds
     - Size
   * - ``sgx_messages.m``
     - Top credit counters, beat FIFOs, ``bcast_retire``, route register
       with pending lanes, port credits and FIFOs, end-of-pass tokens, PEs,
       a tile merge node, the top merge and the gather output
     - 2 tiles, 2 lanes, 2 PEs in tile 0 and 1 PE in tile 1, 1 credit and
       1 entry per loop, merge depth 1, coordinates 0 and 1
   * - ``sgx_pipeline.m``
     - Top credit counter, broadcast register, beat FIFO with its head
       register, compare and route registers, grant and advance, network
       input and middle registers, port credits and FIFOs
     - 1 tile, 2 lanes, 2 ports, 5 credits and 5 entries per loop,
       coordinates of 2 bits
   * - ``sgx_regport.m``
     - Host, ``rst_n`` and ``reg_rst_n``, front end and core side of the
       handshake with their synchronizers, core reset pipeline, table bus
       registers and table
     - 2 table entries, data of 1 bit, 5 or 6 ``clk`` edges per ``reg_clk``
       cycle

``make model`` translates each model into a C verifier with the model
checker rumur (Debian package ``rumur``), compiles it with ``cc -O2 -mcx16``
and runs it on ``THREADS`` threads under ``build/model``. A model fails on any
error, deadlock or progress violation, and when it runs longer than five
minutes. The target is not part of continuous integration.
``make model-fault`` runs copies of the models with one deliberate fault
each and passes only when each copy fails with its expected error
(Sections 5 and 7.4).

2 Messages model
================

2.1 Contents
------------

Every event of the links is one rule, and the model checker tries every
order of them. The top sends a beat to both tiles when both credit counters
are above zero, and the beat is written into each tile's beat FIFO. The FIFO
head moves into the route register and sends a ``bcast_retire`` message,
which returns one credit to the top when it arrives. A lane of the route
register is granted while its port holds a credit and no lower lane of the
beat waits for the same port. An end-of-pass beat leaves with one token to
every port of its tile, against one credit of each. A PE takes the head of
its port FIFO and returns the credit at once.

A PE follows the interface rule. Until it takes the token of a pass it takes
every head offered, whatever its returns are doing. After the token it holds
``pe_dst_ready`` low until it has returned its results of the pass and its
marker, which is the most the rule allows. A PE returns up to one result per
pass, with coordinate 0 or 1, and then one marker. The two PEs of tile 0
return into a merge node, which emits the smaller head, the lower input on a
tie, and one marker for two. The top's merge takes from that node's output
register and from the return buffer of tile 1's PE, the lower tile on a tie.
The gather output takes a result whenever the model chooses, so it can stall
for any time.

Tile 0 sends coordinate 0 to PE 0 and coordinate 1 to PE 1. Tile 1 misses
coordinate 0 and sends coordinate 1 to its PE. Beats carry one or two valid
lanes in coordinate order, and coordinate 2 stands for 16'hFFFF.

The requests collide at this size as follows:

* A beat waits for the credit of the slower tile.
* Two lanes of a beat, and a lane and a token, compete for one port credit.
* A token needs the credit of both ports of tile 0.
* Both merges wait for a head on each input, and equal coordinates meet at
  both merges.
* A PE that holds ``pe_dst_ready`` after its token stalls its tile, the row
  and the other tile's pass.

2.2 Checks
----------

A message that its receiver cannot take is an error. The model reports the
following:

* A beat written into a full beat FIFO, a nonzero or token written into a
  full port FIFO, and a credit returned to a full counter.
* A nonzero at a PE other than the one the table gives, a nonzero delivered
  twice or behind the token of its pass, and a token ahead of a nonzero of
  its pass or without an end-of-pass beat.
* A tile result out of coordinate order, or out of PE order within one
  coordinate.
* A gather result out of coordinate order or ahead of the marker of its
  pass, and a gather marker ahead of a result of its pass or without a
  marker from every PE.

Two invariants hold each credit counter equal to its credits less the beats
or entries held against it. The model checker reports a state without a
successor as a deadlock. A liveness property requires that from every
reachable state a state is reachable in which the block is empty, every
credit is back and every PE is receiving. It assumes no fairness, so it fails
only where no order of events drains the block.

2.3 Omissions
-------------

Compared with the RTL the model leaves out the following:

* Timing. The compare register, the network delay, the registered
  ``pe_ret_ready`` and every register in a path are left out. The
  pipeline model holds them for the forward path.
* Sizes. The loops hold 1 credit and 1 entry against 5, the merge buffers 1
  entry against 2 in the tile and 4 pairs in the top, and the tile trees one
  node against 15. Tile 1 has one PE.
* The top's two-wide merge node and its buffers. The top merge is a one-wide
  decision on the heads of the two tiles.
* Beats out of coordinate order, invalid lanes below valid ones and more
  than one lane at 16'hFFFF.
* Values and partial sums, resets, the register port and table writes. The
  tables are fixed.

3 Pipeline model
================

3.1 Contents
------------

One rule is one rising edge of ``clk``. Its inputs are the stream's offer of
a beat, the ``pe_dst_ready`` of each PE and the lanes of a beat that enters
the route register. Every register then takes its next value from the
present values, as in the RTL. The model holds:

* The top's credit counter, its registered ``credit_ready`` and the
  broadcast register. A beat is sent when the stream offers one and
  ``credit_ready`` is high, so other tiles' credits act as the stream's
  stalls.
* The beat FIFO, a head register and 4 body entries, written straight into
  the head when it is empty, and ``bcast_retire`` registered from the pop.
* The compare register and the route register, with hit and destination
  per lane, the same-destination matrix, the order flag and the end-of-pass
  flag.
* The grant loop as the RTL forms it: pending bits, lane credits,
  eligible and held lanes, port requests and grants, and the advance beside
  the grant from the same-destination matrix and the credit flags. The
  token goes out when the end-of-pass beat has no pending lane and every
  port holds a credit.
* The network input and middle registers per port, with the token flag.
* Each port FIFO, a head register and 4 body entries, written straight into
  the head when it is empty, and each port's credit counter with the credit
  returned on the same edge as the PE's pop.

Lanes carry coordinates 0 to 3. The table b0 = 1, b1 = 2, b2 = 3 misses 0,
sends 1 to port 0 and 2 to port 1, and never hits 3, which stands for
16'hFFFF. Beats may be out of coordinate order, so serialized beats are
included. Two lanes and two ports are the least at which lanes collide on a
port and a beat can need serializing. Both credit loops are 4 cycles long
with 5 credits and 5 entries, as in the RTL.

3.2 Checks
----------

The model reports the following errors in the cycle in which they occur:

* The advance drops a pending lane, or differs from "no pending lane is
  held" (the RTL's own assertion).
* A port granted without a credit, two lanes granted to one port, a lane
  granted while a lower lane of the same port is pending, or a serialized
  beat granting more than its lowest pending lane.
* A token in the same cycle as a lane of its beat, or in the same port
  FIFO write as a nonzero.
* A beat FIFO or port FIFO write into a full body, which the RTL's
  assertions also flag.
* A broadcast sent without a credit, and a credit returned to a full
  counter.

Every hitting lane is pending until it is granted, and a beat leaves the
route register only when none is pending, so every nonzero is granted exactly
once and a lane that hits nothing is retired. The network registers and the
port FIFO keep the order of each port, so the checks at the grant give each
PE the nonzeros of a beat in lane order and the beats in stream order. For a
beat in coordinate order this is coordinate order. Two invariants hold each
credit counter equal to its credits less the beats or entries held against
it, so no credit goes below zero. Deadlock detection and a liveness property,
that an empty pipeline with every credit back is reachable from every state,
cover progress.

At its start the model also checks route setup over every table of three
2-bit boundaries and every beat of two lanes, valid or not. The order flag
formed the RTL's way from the compare flags equals the flag formed from the
destinations, and a beat whose valid lanes are in coordinate order never
sets it.

3.3 Omissions
-------------

Compared with the RTL the model leaves out the following:

* The contents of beats in the beat FIFO and the compare register. A beat's
  lanes are chosen as it enters the route register. The stream may send any
  beat, so this choice reaches the same sequences.
* Invalid lanes. After route setup an invalid lane acts as a lane that
  misses, so the model uses coordinate 0 for both.
* The switch settings and ranks of the network. The model moves each
  granted lane into the register of its port, and the specification gives
  the network's own routing argument in its Section 7.
* The stream input register and its skid entry, the other seven tiles and
  the PEs' returns and merge trees. The messages model holds the returns.
* Resets, table writes during traffic, the status counters and all values.
* More than two lanes or ports.

4 Decisions
===========

Writing the models required the choices in the following table. None
changes the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Subject
     - Choice and reason
   * - Loop sizes in the messages model
     - One credit and one entry per loop, and one entry per merge buffer.
       Requests already collide there, and the pipeline model holds the real
       5 credits and 5 entries. Each step up ran past five minutes. With 2
       broadcast credits the model reached 34.4 million states in 226 s,
       with 2 port credits 14.7 million states in 92 s, and in neither case
       did its liveness check finish. With merge buffers of 2 it passed 28.1
       million states without finishing.
   * - Tile 1 in the messages model
     - One PE, whose return buffer feeds the top merge directly, which
       keeps the tile's returns in the top merge at the least number of
       states. Tile 0 keeps two PEs for the token to every port and the
       tile merge node.
   * - Top merge
     - Cut to its decision on the two tile heads, with no buffers of its
       own. Buffers could only delay its choice.
   * - PE behaviour
     - A PE takes every head until its token, then returns at most one
       result and its marker before it takes the next nonzero. Holding
       ``pe_dst_ready`` for the whole return is the most the interface
       allows. Results before the token are left out, since a PE that
       follows the rule has nothing to return before it.
   * - Pass accounting
     - Nonzeros and results are counted by passes ahead of the PE and of the
       gather output, not by an absolute pass number, which would multiply
       the states.
   * - Credit returns in the messages model
     - ``bcast_retire`` is a message in flight. The port credit returns on
       the PE's pop, as in the RTL.
   * - Beat contents in the pipeline model
     - Chosen at the route register's load, since the beat FIFO and the
       compare register only delay them. This cut the states from 910,882
       to 77,812 with the same checks.
   * - Table in the pipeline model
     - Fixed, so that every route outcome occurs, with the order flag checked
       for every table at the start.
   * - Progress
     - Rumur's liveness property, reachability of an empty block from every
       state, in both models. It needs no fairness assumption.

5 Runs
======

The figures in the following table come from ``make model THREADS=4`` on
4 threads with rumur v2025.02.02. The time is the verifier's own, with the
liveness check, and the whole target took 2 min 11 s with translation and
compilation.

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 16 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``sgx_messages.m``
     - 2,460,980
     - 10,566,100
     - 69 s
     - no error
   * - ``sgx_pipeline.m``
     - 77,812
     - 2,660,465
     - 47 s
     - no error

``make model-fault`` gave the errors in the following table, each from a
copy of one model with one change.

.. list-table::
   :header-rows: 1
   :widths: 18 14 42 26

   * - Fault
     - Model
     - Change
     - Error reported
   * - ``beat-credit``
     - messages
     - Broadcast credit counters reset to 2 against 1 FIFO entry
     - beat FIFO overflow
   * - ``pe-return``
     - messages
     - A PE returns results during its pass and takes a head only while
       its return buffer has room
     - deadlock
   * - ``advance``
     - pipeline
     - The advance ignores a lane held by a lower lane of its port
     - advance drops a pending lane
   * - ``port-credit``
     - pipeline
     - Port credit counters reset to 6 against 5 entries
     - port FIFO overflow

The ``pe-return`` trace is the deadlock that the interface rule on
``pe_dst_ready`` prevents. Tile 0's PE 1 returns a result before its token,
the tile merge node holds it waiting for a head from PE 0, and PE 1 stops
taking nonzeros. Its port FIFO fills, the beat stays in the route register,
the broadcast credits run out and the token of the pass is never sent.

A copy of the pipeline model with three lanes, without its liveness
property, was also run once. It explored 294,725 states in 91 s without an
error. It is not part of ``make model``.

6 Counterexamples
=================

The messages and pipeline models found no fault in the specification or the
RTL, so no counterexample trace of theirs was turned into a testbench test.
Their only traces are those of the deliberate faults in Section 5. The
register port model found the fault of Section 7.4, which the ``reg_reset``
testbench run covers.

7 Register port model
=====================

7.1 Contents
------------

The model ``sgx_regport.m`` holds the four-phase handshake of the
Interfaces document, Sections 7 and 8. One rule is one rising edge of
``reg_clk`` or of ``clk``, and the host and both reset inputs change between
edges in any order. The model holds:

* The host, which raises a read or a write of either table entry while
  ``reg_ack`` is low and holds it until ``reg_ack`` has risen.
* ``reg_rst_n``, held low until both reset synchronizers have sampled it,
  which is at least two ``reg_clk`` edges. ``rst_n``, held low until it has
  been sampled at one ``clk`` edge.
* The front end with its reset and ``done`` synchronizers, ``request``,
  ``reg_ack``, the held access and ``reg_rdata``.
* The core side with its reset and request synchronizers, the armed bit,
  ``busy``, the wait count of 3 edges, ``done``, ``done_rdata``, the write
  strobe and the access register.
* The core reset pipeline of five stages, so every core register takes its
  reset at edges A+5 to R+4.
* The tile's bus registers, its read register and a table of two 1-bit
  entries, cleared by the core reset.

Two entries and two data values are the least at which an acknowledge can
carry another access's address or data.

The clock ratio is bounded to that of the design. A ``reg_clk`` cycle of
5 ns holds 5.34 ``clk`` cycles of 0.937 ns, so 5 or 6 ``clk`` edges fall
between two ``reg_clk`` edges. The model counts ``clk`` edges from the last
``reg_clk`` edge and allows the next ``reg_clk`` edge after 5 of them and
no ``clk`` edge after 6. Any mix of 5 and 6 is allowed, which includes every
phase and drift of the two clocks. Edges that coincide are taken in either
order, which stands for either outcome at a synchronizer's first stage. The
counter takes 7 values and is always defined.

7.2 Checks
----------

The model reports the following errors:

* An acknowledge of an access other than the host's present one, a read
  that returns another value than the table, and ``reg_rdata`` changed or
  ``reg_ack`` lost while the request is high.
* An access started, or an acknowledge raised, during the core reset.
* An access launched with another request's data.
* A write acknowledged before it took effect or without taking effect once,
  and an access performed twice.

An access in progress when ``reg_rst_n`` falls is no longer counted, since
either outcome is allowed for it. Deadlock detection and a liveness property,
that the port can return to idle with both resets released from every state,
cover progress.

7.3 Omissions
-------------

Compared with the RTL the model leaves out the following:

* Address and data widths, the other tiles and the top's registers. One
  address bit selects one of two entries.
* Clock gates, which the model treats as load enables, and scan.
* The fixed pattern of 5 and 6 ``clk`` edges, since any mix is allowed.
* Table writes by other sources and all stream traffic.

7.4 Runs and findings
---------------------

The figures in the following table come from the run of
``make model THREADS=4`` on 4 threads with rumur v2025.02.02, after the
armed bit was added to the model, and from ``make model-fault THREADS=4``.
The times are the verifier's own, with the liveness check.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``sgx_regport.m``
     - 1,683,584
     - 4,738,528
     - 14 s
     - no error
   * - Fault copy ``armed``
     - 2,912,266
     - 8,113,830
     - 5 s
     - acknowledge of another access

The fault copy drops the armed bit from the launch, as the RTL was before
the fix. Its trace is the fault that the RTL had. ``reg_rst_n`` is held low
over the two ``reg_clk`` edges of a minimum reset, and the front end
abandons the access in progress. The core side leaves its reset one ``clk``
edge before the request level falls in its synchronizer and launches the
abandoned access again. Its ``done`` level answers the host's request after
the reset, and each later acknowledge then carries the data of the access
before it. The armed bit launches an access only after the core side has seen
the request level low since its reset, and the model passes with it. The
``reg_reset`` testbench run's sweep of minimum register resets found the same
fault in the RTL.

An earlier form of the model, in which the two clocks had no bound on their
ratio, also failed with an acknowledge of another access. Its trace needed
two ``reg_clk`` edges within three ``clk`` edges, which the design cannot
have, and the bound of Section 7.1 removes it.
