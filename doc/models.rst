Protocol models
===============

The slice's miss protocol and its pipeline are model-checked in Murphi before
their RTL is written. ``formal/miss_protocol.m`` holds the messages between one
tag set, the miss buffers, the request queue, the crossbar and both L2 ports.
``formal/slice_pipeline.m`` runs the slice one clock cycle per step, from GROUP
to WRITE, with the tag store, the miss buffers and the fill buffer. Both follow
the specification, sections Hit pipeline, Issue priority, Ordering rules, Tags,
misses and fills, Depth store banking, and Flush and BIST.

``make model`` translates each model with rumur, compiles the verifier with
``cc -std=c11 -O2 -mcx16`` and runs it on two threads, one run at a time, with
a limit of five minutes a run. A run may change constants of its model, to
check another size or to switch one rule off. Six runs switch a rule off and
must fail on a named property, so that each fix is seen to matter and each
check is seen to fire. A time-out, a missing ``rumur`` or any other outcome
fails the target. Logs and counterexample traces are written to
``build/model/``. The target is not part of CI.


Miss protocol model
-------------------

One tag set of two ways is shared by three tiles: T0 and T2 use L2 port 0 and
T1 uses port 1. Two tiles never collide in two ways, so three is the smallest
number that forces a victim. There are two miss buffers, a request queue of two
entries, and a two-entry queue in front of each port.

A quad for a cached tile joins its open group, which locks the way. A quad for
an uncached tile takes an invalid way, or else any unlocked way, and a free
miss buffer. A dirty victim is read out first, and its writeback enters the
request queue as one request ahead of the fill request. The crossbar moves the
head of the queue to the port chosen by tile-address bit 0, and each port
serves its queue in order, answering a read with the data of its last write.
The fill returns as one message rather than eight beats. The waiting quad then
either writes, which adds one to the tile's version, or fails its depth test
and writes nothing, so that clean tiles exist. A flush stops quads, waits for
the slice to drain, writes back every dirty tile and invalidates every way. It
is done when the last writeback has left the request queue.

A fill for a miss buffer that is not waiting, or for a way that is not being
filled, is an error.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Property
     - Checked as
   * - One copy of a tile in the set, one miss per tile
     - Invariants
   * - A miss buffer owns a way that is filling its tile
     - Invariant
   * - No fill overtakes a writeback of its tile
     - Assertion when a port serves a read: no write of the tile is queued or
       being read out
   * - The cache never reads stale L2 data
     - Assertion on every fill: its version is the tile's latest
   * - A present tile holds the latest data
     - Invariant
   * - L2 holds every write after a flush
     - Invariant on every state with no tile cached and all queues empty
   * - Every miss completes
     - Liveness: from every state, a state with all miss buffers free can be
       reached

The model leaves out the beats of a burst and the fill credits (the pipeline
model has both), the other slices on the crossbar (they delay a port but cannot
reorder one slice's requests on it), resets (design review L1) and BIST.


Slice pipeline model
--------------------

Each step of the model is one clock. Its inputs are the quad offered on the
link, if ``quad_ready`` allows, and a fill beat from the crossbar, if a miss
buffer waits for one and the fill buffer has a credit. The L2 latency is
therefore free. IN and ADDR are a fixed delay and are left out, so a quad
taken on the link reaches GROUP in the next cycle.

The model contains:

- the group table, with match, hazard test, allocation, bitmap and owner masks
  in one cycle,
- the reorder buffer, with each entry's phase (ROB stage, own SELECT cycle,
  late list) and the late list links,
- the probe in the ROB stage with its victim choice, written back one cycle
  later, with both halves of the bypass for the probe ahead,
- on-time issue, bubbles, the round-robin late pick made a cycle ahead and the
  bubble request after a set number of waiting cycles,
- READ, DATA, TEST and WRITE, with forwarding from WRITE into the three
  younger stages,
- fill beats against WRITE and eviction beats against READ, through one
  eviction engine,
- the miss buffers, with the victim compare on every fill request.

The only stalls are the ones the specification states. ``quad_ready`` is
raised only when a group and an entry are sure to be free for the quad at
GROUP and the next one, and it is held low for a bubble.

Depths are kept as the number of writing quads that arrived after the quad
that wrote the value, so 0 is the newest. A quad that passes must read its own
value plus one and writes its own value. A quad that fails must read its own
value. For example, three quads covering one pixel hold 2, 1 and 0 while in
flight, and the middle one must read 2. Every copy of a pixel (slot, fill data,
writeback data, L2, quads in flight) ages by one when a writing quad covering
it arrives. This keeps the state small without losing any stale read. The
quads of tile 2 always fail their depth test, so tile 2 stays clean, and all
other quads pass.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Size
     - Main runs
     - Bubble runs
   * - Groups, reorder buffer entries
     - 2, 3
     - 3, 5
   * - Ways of the set, tiles
     - 2, 3
     - 2, 2
   * - Pixels a tile
     - 2, in one word and one bank half (tile 0 and 2 in one half, tile 1 in
       the other)
     - 1
   * - Miss buffers, fill slots, beats a tile
     - 2, 2, 2 (one per bank half)
     - 2, 2, 2
   * - Bubble after, starvation bound
     - 2 cycles, 16 cycles
     - 8 cycles (the specification's), 16 cycles

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Property
     - Checked as
   * - One copy of a tile, one open group per tile, one group per way
     - Invariants
   * - A resident group owns a present way, a missing group a filling way
     - Invariants, and an assertion that no probe hits a way holding another
       tile
   * - The pending bitmap covers every waiting pixel, and with owner masks
       it names exactly the pending pixels
     - Invariants
   * - A quad touching only pixels of completed quads is no hazard
     - Assertion at GROUP
   * - Hazard quads keep arrival order
     - Assertion at issue against a reference age order of the group
   * - Every write lands, in arrival order per pixel
     - Assertions in TEST (the depth read, after forwarding) and in WRITE (the
       value overwritten), and an invariant on every idle state: each pixel
       holds its newest value in the slot or in L2
   * - No two writes or reads in one bank half in a cycle
     - Assertions
   * - A hit without a hazard issues in its own SELECT cycle
     - Assertion at SELECT. Nothing after SELECT stalls, so it reaches WRITE
       four cycles later
   * - No deadlock, no starvation under the bubble rule
     - Rumur's deadlock check (no input or clock changes the state) and
       assertions that no late quad and no memory beat waits 16 cycles

The main runs cannot test the bubble rule: with bubble requests switched off
the main run still passes, with the same state count. With three entries the
ready rule cannot keep SELECT busy in every cycle, and with two groups a stream
beside a waiting group leaves no group free, so ``quad_ready`` drops anyway.
The bubble runs use three groups and five entries, which allow a full-rate
stream beside a late quad, and one pixel and two tiles to stay within five
minutes. They have no victims and no clean tile.

The model leaves out IN and ADDR, the result queue (``result_ready`` is always
high), the probe retry (two groups never lock both ways), running out of miss
buffers (there are as many as groups), configuration, resets and BIST. It
checks no liveness property of its own, because with rumur's liveness pass an
earlier version of the main run took 730 seconds.


Runs
----

Figures are from one run of ``make model`` with the models of commit
4a28a8e, two threads a run, on a machine with a load average of about 14
on 15 cores. The state counts of the failing runs vary from run to run,
because either thread may reach a counterexample first.

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 10 10

   * - Run
     - Change
     - Outcome
     - States
     - Seconds
   * - ``miss_protocol``
     - None
     - Pass
     - 827,904
     - 25
   * - ``slice_pipeline``
     - None (main sizes, owner masks)
     - Pass
     - 3,148,012
     - 190
   * - ``slice_pipeline_bubble``
     - Sizes of the bubble runs
     - Pass
     - 438,413
     - 36
   * - ``slice_pipeline_bitmap``
     - Bitmap cleared only when the group empties
     - Fails: quad touching only completed pixels flagged as a hazard
     - 47,797
     - 1
   * - ``slice_pipeline_no_miss_bypass``
     - A hit on the way the previous probe replaced counts as a hit
     - Fails: probe hit a way that holds another tile
     - 272,147
     - 12
   * - ``slice_pipeline_no_lock_bypass``
     - The way the previous probe took is not treated as locked
     - Fails: victim way is in use
     - 782
     - 0
   * - ``slice_pipeline_no_bubble``
     - Sizes of the bubble runs, no bubble requests
     - Fails: late quad starved (or memory beat starved)
     - 330,381
     - 25
   * - ``slice_pipeline_early_pick``
     - Late pick made from the cycle's registers
     - Fails: late pick cannot issue
     - 5,747
     - 0
   * - ``miss_protocol_no_victim_check``
     - No victim address compare
     - Fails: fill overtook a writeback of its tile
     - 3,762
     - 0


Findings
--------

Each finding below is a counterexample of a run that switches one rule off.
The specification already has the fix for each but the last, which needs one
sentence in its section Issue priority. Each case has a directed test in
``tests/cases``, described in Directed cases.

**Victim re-miss into a clean way** (``miss_protocol_no_victim_check``, design
review L2 and O1). T0 and T1 miss and are filled, and T0 is written. T2 misses
and takes T0's way, so T0 is read out. T1's quad fails its test, so T1 stays
clean. T0 misses again and takes T1's way. With no victim compare its fill
request enters the request queue ahead of T0's writeback, and port 0 answers
it with the old T0. Case: ``model_remiss_clean_way.txt``.

**Two probes take one way** (``slice_pipeline_no_lock_bypass``, the lock half
of R4). Quads for T0 and T1 arrive back to back in an empty set. T0's probe
takes way 0, and T1's probe in the next cycle sees way 0 still invalid, because
T0's result is written back one cycle late, and takes it too. Case:
``model_probe_same_way.txt``.

**A probe hits the way being replaced** (``slice_pipeline_no_miss_bypass``,
R4). T0 and T1 fill both ways and are written, and their groups close. A quad for
T2 and one for T0 follow in consecutive cycles. T2's probe takes T0's way, the
least recently used, and T0's probe, one cycle later, still finds T0 in that
way and hits. Case: ``model_probe_replaced_way.txt``.

**Stale hazard** (``slice_pipeline_bitmap``, R5). A quad of T0 covering both
pixels misses and is filled. As it passes WRITE, a quad on pixel 0 joins the
group and keeps it open. In the next cycle a quad on pixel 1 touches only a
completed pixel, meets the bitmap and is flagged. With owner masks the first
quad still owns pixel 1 and clears it as it passes WRITE, and every ordering
check still holds. The flag costs latency only when the group also has a late
quad, because a hazard quad is on time when its group has none. The model did
not reach that case. At the main sizes a late quad always finds a free cycle
before a younger quad completes. A run of the bitmap rule at three groups, five
entries, two tiles and the eight-cycle limit, with the flag assertion removed,
was stopped after ten minutes and 11 million states without reaching it (not
part of ``make model``). Case: ``model_stale_hazard.txt``, which builds the
case on purpose.

**Starvation without bubbles** (``slice_pipeline_no_bubble``, design review
O4). T1 misses while quads of T0 arrive one per clock. After T1's fill its
quad is late and never finds a cycle without an on-time quad. In other runs
the fill beat for T0's bank half starves first, because it finds a write in
that half in every cycle. With the bubble rule the longest wait in the bubble
runs is 15 cycles. A bound of 16 passes (``slice_pipeline_bubble``) and 15
fails (the same run with ``WAIT_BOUND`` at 15, not part of ``make model``). The RTL adds IN and ADDR to the path from the request to the
free cycle, and has eight beats and four miss buffers, so its bound is longer.
Case: ``model_fill_beat_starved.txt``.

**Late pick of an emptied list** (``slice_pipeline_early_pick``). A quad of
T0 misses, waits on T0's late list and issues in the first free cycle after
the fill. The choice for the next bubble, made a cycle ahead from that cycle's
registers, names T0 again although its list is now empty. The choice must see
the cycle's own issue, which the specification does not yet say. Case:
``model_late_pick.txt``.


Decisions
---------

The victim compare is made in every cycle against the miss buffers that are
still reading out a victim, instead of once at the probe. A compare captured at
the probe would miss a writeback that enters the request queue in the probe's
own cycle and then wait for good.

A flush is done when its last writeback has left the request queue. Reads
through the same port then see the written data. The L2 link has no write
acknowledge, so a reader on another path must allow for the crossbar stages.

The miss model counts versions modulo 2. A stale read is one or more writes
behind, and for every stale read the model also explores the same case with
one write, which the counter tells apart.

While a tile is resident the pipeline model keeps its L2 copy only as one flag,
set when the fill completes and cleared by any write. A clean eviction copies
the slot back to L2 if the flag is set and marks L2 stale otherwise, so a dirty
bit that fails to set is still caught. A dirty victim's L2 copy is stale until
its writeback completes.

The eviction engine serves the miss buffers in a fixed order, and the fill
buffer is written in arrival order. A forced free cycle (a bubble with a
memory beat waiting past the limit) issues nothing, which frees READ one cycle
later and WRITE four cycles later.

The main runs use a two-cycle bubble limit, because with the specification's
eight cycles and a bound of 32 the main run had not finished after ten minutes.
The bubble runs use eight.


Directed cases
--------------

Each case in ``tests/cases/model_*.txt`` is a sequence for slice 0, one command
a line, with ``#`` comments. All tiles are in tag set 0 of slice 0 under the
specification's mapping: (tx, ty) = (0, 0), (16, 0), (32, 0), (48, 0), (64, 0).
The cases use LEQUAL, so a quad with the same depth passes and one with a
greater depth fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Meaning
   * - ``config`` *name=value ...*
     - Depth function, depth write, swizzle, base and pitch before the first
       quad
   * - ``l2 fill`` *depth*
     - Every pixel in the testbench's L2 holds this depth at the start
   * - ``tile`` *name tx ty*
     - Names a tile by its tile coordinates
   * - ``quad`` *tile qx qy coverage depth*
     - One quad in the next cycle at quad position (qx, qy) of the tile
       (``quad_x`` = 4 tx + qx), coverage in pixel order (0,0), (1,0), (0,1),
       (1,1), all four depths equal
   * - ``stream`` *tile coverage depth count* ``positions=``\ *qx,qy:...*
     - *count* quads, one per cycle, cycling through the positions
   * - ``gap`` *n*
     - *n* cycles without a quad
   * - ``wait idle``
     - Until ``busy`` of slice 0 is low
   * - ``wait fill`` *tile offset*
     - Until *offset* cycles after the slice writes the tile's last fill beat
       (negative: before), which the testbench arranges by timing its L2
       responses
   * - ``flush``
     - Flush command, then wait for done
   * - ``check results``, ``check l2``, ``check latency``
     - Every result against the reference model, the L2 contents after the
       flush against the reference model, and the nine-cycle bound for every
       hit that touches no pixel of a pending quad of its tile
   * - ``check result count`` *n*, ``check assertion`` *text*
     - Exactly *n* results, and the named slice assertion held
