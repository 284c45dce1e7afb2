Protocol model checking
=======================

The protocol that keeps the cache coherent with the table is checked by two
small Murphi models before the slice's miss, fill and shootdown logic is
written. The message model (``formal/avc_messages.m``) holds the transfers
between the requesters, the slice, the table reader and the shootdown
sequencer. The pipeline model (``formal/avc_slice_pipe.m``) follows one
slice cycle by cycle, with its merge entries, its pipeline registers, the
read-modify-write of a fill install and the shootdown walk. Both run at the
smallest size at which requests collide, and rumur explores every state
that they can reach.

Running the models
------------------

You check both models with ``make model``. For each model the runner
(``formal/run_model.py``) generates a checker with rumur, compiles it with
``-O2 -mcx16``, runs it and prints the result with the state count. The
target fails when a model finds an error, when a collision listed as a
cover in the model is never reached, when a tool is missing, when the
checker's output has no result line, or when a run takes more than five
minutes. ``make model-faults`` runs the broken variants described below and
fails unless each ends as its model says. Neither target runs in CI. The
checkers and their logs are written to ``build/model``, and the log of a
failing run holds the counterexample as a trace of states.

.. list-table:: Make variables
   :header-rows: 1
   :widths: 25 20 55

   * - Variable
     - Default
     - Use
   * - ``RUMUR``
     - ``rumur``
     - Model checker (Debian package ``rumur``, version 2025.02.02)
   * - ``CC``
     - ``gcc``
     - C compiler for the generated checker
   * - ``MODEL_THREADS``
     - 8
     - Checker threads
   * - ``MODEL_DIR``
     - ``build/model``
     - Generated files and logs

Each model gives every source of new work a budget (requests, shootdowns,
table changes, uncorrectable returns), and every other rule moves a
request, fetch or barrier forward, so every run of the model ends. The
checker reports a deadlock in any state whose only moves lead back to that
state. A run that has finished, with every request answered and the slice
and sequencer idle, toggles one bit and so is not reported. A request that
can never be answered, or a shootdown that never completes, therefore
shows as a deadlock. Free entries, empty queue slots and idle requesters
have their fields undefined, so they add no states.

Message model
-------------

Requesters offer requests for two chunks, of which one lies in the
shootdown range. An accepted request travels to the slice queue, where the
slice looks it up, answers a hit, parks it behind a live owner or makes it
the owner of a new fetch. Fetches go through a two-entry FIFO to the
memory, which reads the table at some later point and returns the fills in
order, any of them possibly uncorrectable. The fabric manager changes the
table and then sends a shootdown. Software can also clear ``TABLE_VALID``,
move the table, and set ``TABLE_VALID`` again, which runs a full clear. The
sequencer and the slice follow the specification, section Shootdown. Each
step of the model is one message, so the steps of different units
interleave in every order.

.. list-table:: Message model sizes
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Requesters (requests in flight)
     - 2, symmetric
   * - Chunks
     - 2, one in the range
   * - Merge entries
     - 2
   * - Fetches in flight
     - 2
   * - Table versions
     - 2 (one change, an update of the chunk in range or a move of the
       table)
   * - Budgets
     - 4 requests, 1 shootdown besides the full clears, 4 writes of
       ``TABLE_VALID``, 1 uncorrectable return

The model starts after the first full clear, with ``TABLE_VALID`` set and
the cache empty. A response leaves its port as soon as it is sent.

Pipeline model
--------------

The pipeline model is one slice, and one rule is one clock cycle. In each
cycle the environment chooses which requests arrive (one per channel),
whether a barrier arrives, whether a fill returns and whether it is
uncorrectable, and which of the waiting users gets the tag SRAM port. The
slice then does, at one edge, what the specification gives for that edge:

.. list-table:: Pipeline model stages
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Work in the model
   * - 2
     - Request written into the queue
   * - 3
     - Lookup issued with a merge entry reserved, one or a pair, and set 0
       read
   * - 4, 5
     - Read and result registers
   * - 6
     - Hit answered, or park or own decided and the entry written
   * - any
     - One parked request answered by a returned fill, one fetch sent, one
       fill taken, install read-modify-write (read, two wait cycles,
       write), walk of two sets (read, read, write, write), barrier
       marking, ``sd_done``, owners freed

The memory reads the table when it receives a fetch. A shootdown changes
the table in the cycle its barrier arrives, so every request that arrives
later must see the new table. The model leaves the order among an install
read, a lookup and the walk free, so every arbitration order is checked,
the specification's among them. It also lets a lookup read the set in the
two middle cycles of an install, which the specification does not allow
for the set being written.

.. list-table:: Pipeline model sizes
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Requesters
     - 3, on channels 0, 1 and 0
   * - Chunks
     - 2, both in set 0, one in the range
   * - Ways
     - 2
   * - Sets walked
     - 2 (set 1 holds one line in the range)
   * - Merge entries
     - 3
   * - Fetches in flight
     - 2
   * - Queue
     - 4
   * - Budgets
     - 4 requests, 2 barriers (the first changes the table), 1
       uncorrectable return

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Property and its name in the models
   * - Ownership
     - At most one owner of a chunk has a fetch out (``one fetch per
       chunk``). Every parked entry points at a live owner of its chunk.
       Every fill lands on an owner with a fetch out, for the chunk that it
       fetched.
   * - Data
     - A request is never answered from a table older than the one in
       force when it was accepted (``answered from the old table``). A
       stale fill is never installed. No chunk of the range is valid with
       the old table at ``shootdown_done``, and none is valid with an old
       table while no shootdown runs. A chunk is valid in one way at most.
   * - Order
     - A fill answers only the requests parked behind its own owner, and
       never a request that missed after an uncorrectable return of its
       chunk.
   * - Deadlock
     - Every accepted request is answered and every shootdown completes, by
       the deadlock check above.
   * - Messages
     - A response to a requester with nothing outstanding, a fill to an
       entry without a fetch out, a second barrier, or a done that the
       sequencer does not wait for, is an error.

Each model also lists the collisions that a run must reach as covers, for
example a pair of misses to one chunk at the result stage, a request parked
behind a returned fill, a stale owner fetching again, and an uncorrectable
fill beside a new owner of its chunk.

Results
-------

Both models pass. The figures come from ``make model`` with eight threads
on the shared build machine, whose load was about twice its 15 cores. The
run time follows that load, so expect it to vary by a factor of two.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Run time
     - Result
   * - Message model
     - 12,499,526
     - 65 s
     - no error, every cover reached
   * - Pipeline model
     - 1,141,722
     - 53 s
     - no error, every cover reached

Broken variants
---------------

Each model has a constant ``FAULT`` that breaks one rule, and the comment
beside each fault number gives the error that it must produce.
``make model-faults`` runs them all.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Fault
     - Rule broken
     - Error found
     - Review finding
   * - M1
     - Handshake before the ingress closes
     - Request answered from the old table
     - R2
   * - M2
     - A returned fill is not marked stale
     - Stale fill installed
     - R4
   * - M3
     - Lookups behind the barrier wait for the walk only
     - Request answered from the old table
     - R12
   * - M4
     - Ports open as soon as ``TABLE_VALID`` rises
     - Request answered from the old table
     - R14
   * - M5
     - A fill answers parked entries by chunk key
     - Request answered by another owner's fill
     - R13
   * - M6
     - An uncorrectable fill stays matchable
     - Request got the table error of a return that it never waited for
     - R13
   * - M7
     - Lookups behind the barrier wait until every earlier request is
       answered
     - Request answered from the old table
     - new
   * - M8
     - A rise of ``TABLE_VALID`` during a full clear is lost
     - Old chunk valid while no shootdown runs
     - new
   * - P1
     - Park or own decided at issue
     - Two fetches of one chunk
     - R3
   * - P2
     - An owner is freed at the edge at which a request parks on it
     - Parked entry without a live owner
     - R3
   * - P3
     - A returned fill is not marked stale
     - Revoked chunk valid after done
     - R4
   * - P4
     - Lookups behind the barrier wait for the walk only
     - none, see below
     - R12
   * - P5
     - An uncorrectable fill stays matchable
     - Request got the table error of a return that it never waited for
     - R13
   * - P6
     - A fill answers parked entries by chunk key
     - Request answered by another owner's fill
     - R13
   * - P7
     - A stale entry is never matched, the rule of the RTL
     - Two fetches of one chunk
     - new

M numbers are faults of the message model and P numbers of the pipeline
model. Each counterexample is a case in Model-derived testbench cases. P4
passes, because with a response slot reserved for every lookup a stale
fill's answers finish long before the walk ends. The wait for those answers
therefore delays no lookup at the pipeline's timing, and it matters only
for ``sd_done``. The message model, in which answers may take any time,
shows why the wait is still needed.

P7 breaks only the model's count of one fetch per chunk. With ``FAULT`` set
to 7 and the invariant ``one fetch per chunk`` deleted, the pipeline model
finds no error in 1,273,312 states and reaches every cover. That run is not
part of ``make model``. Case 9 of Model-derived testbench cases follows the
model's rule 3 and expects B and C to park behind A with no second fetch.
The RTL gives a lookup of B or C a second fetch while A's first fetch is
out, so that case's outcome must change to match section Rules for the
specification, item 3.

Rules for the specification
---------------------------

The models confirm the fixes of design review findings R2, R3, R4, R12,
R13 and R14, since dropping any of them makes one of the models fail. They
also needed the following rules. The specification states each one as the
RTL implements it, in section Slice or Shootdown. Where the RTL takes
another course that is still safe, the item says how it relates to the
model's rule.

#. A slice pulses ``sd_done``, and issues its first lookup behind the
   barrier, only when the walk is over, the lookup pipeline is empty and
   the merge buffer is empty. Waiting until every earlier request is
   answered is not enough, because an entry that has answered all its
   requests but is not yet freed can still be matched (M7). The RTL waits
   for the walk, the empty pipeline and every request ahead of the barrier
   answered, not for an empty merge buffer. That is safe because it never
   matches a stale entry (rule 3). The entries still live then are stale,
   uncorrectable, outside the range, or owners created after the barrier,
   whose fetch left after it.
#. A rise of ``TABLE_VALID`` while a full clear runs requests another full
   clear, and the request ports stay closed until the last requested clear
   has completed (M8).
#. A stale entry can be matched by a lookup that was issued before the
   barrier, and by no other. Lookups behind the barrier never see one,
   because of the first rule. If no lookup may match it, as the
   specification now reads, a lookup that is still in the pipeline at the
   barrier owns a second fetch of the chunk while the stale owner's fetch
   is out (P7). The RTL follows P7 and never matches a stale entry. Two
   fetches of one chunk can then be out in one slice, and both answers are
   correct, because the stale owner answers only requests ahead of the
   barrier and the new owner's fetch leaves after it.
#. An owner is not freed at an edge at which a lookup parks on it (P2).
#. Park or own is decided at edge 6 against the entries as they stand at
   that edge. Of a pair, the older lookup decides first, and the younger
   sees the entry that the older one writes at the same edge (P1).
#. An owner counts as installed from the read of its install. The barrier
   marks only owners whose install has not started, and the walk starts
   only after a started install has written. In the cycle in which the
   barrier reaches the head of the queue, no install starts for an entry
   that it marks. The RTL counts an owner as installed only once its
   install has written, and marks every owner in the range that is not
   installed. An install under way for a marked owner writes nothing, and
   one that writes in the marking cycle is cleared by the walk, which
   starts only when the sequencer is idle.
#. A stale owner whose fetch is out drops the returned data and fetches
   again. That second fetch clears the stale flag, because it leaves after
   the barrier, so its fill is installed like any other. An owner whose
   fetch has not yet been sent is marked as well, and fetches once more.
   In the RTL the owner stays stale after either fetch, so its fill
   answers the parked requests and is never installed, and the next miss
   fetches the chunk again.
#. An uncorrectable fill answers exactly the entries that record its owner
   and is freed once it has answered. A new owner of the same chunk may
   exist beside it, so the ownership rule is one fetch out per chunk and
   slice, not one owner. In the RTL, because of rule 3, even that holds
   only while no shootdown runs.
#. A fill is answered one request a cycle, starting in the cycle after it
   arrives. A hit at edge 6 keeps its channel's output lane, and a fill's
   answer waits for a free lane. The RTL registers the fill and selects
   each answer a cycle ahead of its output, so its first answer leaves a
   few cycles later than in the model. An answer that has waited a cycle
   holds lookups from the queue back for one cycle.
#. A fill return is matched to its owner only by the owner FIFO's entry
   index. A return to an entry that is not an owner with a fetch out is an
   error, which the RTL should assert. The RTL ignores such a return and
   has no assertion for it.

What the models leave out
-------------------------

The first message model let requests, shootdowns and changes of
``TABLE_VALID`` continue without end, with three table versions and three
merge entries. It had not finished after 30 minutes and 370 million
states, so it was cut to the budgets, sizes and starting state given above.
With two shootdown commands it still took 29,321,116 states and up to 214
seconds on the loaded machine, too close to the limit, so it now has one.
Neither model covers:

* more than one slice, so the slice field of the owner FIFO and the
  ordering of ``sd_done`` across slices are not exercised
* tag and data errors, scrubs, second looks and the walk's clearing of
  words with a nonzero syndrome
* queue, response and miss credits, beyond two fetches in flight
* the initialization walk, ``rst_n`` and the reset of the memory
  controller's fetch front end
* the APB handshake, so a write of ``TABLE_VALID`` reaches the core at once
* the round-robin victim, which two chunks in two ways never need
* a request accepted while ``TABLE_VALID`` is 0, because no rule says which
  table it should see, so the ports are simply closed then
* response back-pressure in the message model, where responses leave at
  once (the sequencer's wait for them is still modelled)

An earlier form of the pipeline model, with the install written two cycles
after its read instead of three, also passed, with 954,528 states.
