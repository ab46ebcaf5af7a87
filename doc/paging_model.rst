Paging protocol models
======================

Paging hands out 2 KB frames to windows. A lookup from egress maps an invalid
entry to a frame popped from the free list, or returns the frame an entry
already has, and the entry stays in flight until egress reports the page's
completion. Software takes frames back by clearing an entry over APB and then
releasing the frame. Two Murphi models check that no frame is ever owned twice
or lost on the way, before paging's RTL is written. They live in ``model/`` and
``make model`` builds and runs them with rumur outside CI.

Models
------

The message model (``model/paging_msg.m``) has egress, paging, the AXI fabric,
software on APB, ``rst_n``, ``presetn`` and the power-down sequence as separate
actors. Every step of each actor is a rule, so the checker tries every order in
which their messages can meet. A message that its receiver does not expect
fails the run (a write response with no write outstanding, say).

The cycle model (``model/paging_cycle.m``) steps paging's pipeline one clock at
a time. In the read stage one request is picked (a completion first, then an
APB access, then a lookup), the valid flops and in-flight table are checked,
and the page table RAM or free-list word is read. In the update stage, one
cycle later, the RAM data is used and the entry, the free-list word, the
in-flight table and the descriptor queue are written. Both RAMs are single
ported with one cycle of read latency, and the run fails if either is accessed
twice in one cycle. A pop whose read meets a release writing the same
free-list word takes the new word by the bypass. Egress, the fabric and
software act between clock edges.

Both models are kept at the smallest size at which requests collide.

==========================  ============  ============
Size                        message       cycle
==========================  ============  ============
entries (kinds)             2             2
frames                      2             2
free-list words             not packed    1 of 2 slots
window tags                 2             2
tokens a window             1             1
AXI writes a page           1             1
pages lookup to descriptor  2             2
==========================  ============  ============

Entries and frames are scalarsets, so the checker folds states that differ
only by a renaming of entries or frames. Every field that holds nothing
(an empty queue slot, the row of an invalid entry, an idle APB transfer) is
undefined, so that idle states do not multiply.

Checks
------

=============  ==========================================================  =========  =====
Kind           Property                                                    message    cycle
=============  ==========================================================  =========  =====
ownership      no frame is mapped by two valid entries                     yes        yes
ownership      every frame is exactly once free, mapped or held by         yes        yes
               software (a pop or release inside the pipeline counts)
ownership      the entry of an in-flight page still maps its frame         yes        yes
data           a filled token's frame was last written by that window      yes        yes
order          a completion only after the page's write response           yes        yes
order          completions and descriptors in lookup order                 by         yes
                                                                           queue
deadlock       pages, descriptors, APB accesses and power-down can         yes        yes (no
               always complete                                                        power-down)
=============  ==========================================================  =========  =====

Deadlock is checked with rumur's liveness properties, which ask that from
every reachable state a state where egress is idle, the descriptor queue is
empty and no APB access waits can still be reached. Software and the fabric
may help (a release, a write response) but ``rst_n`` may not, so the message
model allows one ``rst_n`` and checks progress in the states after it.

Results
-------

The runs below used 2 threads on the shared build machine (rumur 2025.02.02,
cc -O2 -mcx16).

=============  ==========  ===========  ========
Model          States      Rules fired  Run time
=============  ==========  ===========  ========
paging_msg     1,545,974   7,714,545    41 s
paging_cycle   1,892,339   8,195,020    49 s
=============  ==========  ===========  ========

Generating and compiling both verifiers adds about 15 s, so ``make model``
took 1 min 46 s in all.

Each model was also run once with a planted bug, which was not kept:

===========================================  =======  ===========================================
Planted bug                                  Model    Failure
===========================================  =======  ===========================================
lookup accepted while its entry is in        message  "filled token lies in its window's frame"
flight                                                after 3,357 states
lookup accepted while its entry is in        cycle    "filled token lies in its window's frame"
flight                                                after 3,670 states
pop ignores the release bypass               cycle    "free-list RAM accessed twice in one
                                                      cycle" after 32,518 states
pop ignores the bypass, RAM taken as dual    cycle    "every frame exactly once free, mapped
ported                                                or held by software" after 153,468 states
===========================================  =======  ===========================================

Decisions
---------

The paging rules leave some points open, and the models take these positions:

- A lookup, an APB access and a completion are handshakes. The message model
  takes a lookup or a completion in one step, since a refused lookup changes
  nothing and a completion can always be taken.
- An APB clear turns the valid flop off and leaves the RAM as it is. An APB
  write is only modelled as software putting a frame it holds back into an
  entry that it read as invalid, with no tokens filled. Writes that set filled
  bits or name a frame software does not hold are outside the protocol.
- Software reads an entry before clearing it, and clears only an entry that it
  read as valid, because a valid entry's frame never changes until it is
  cleared. After a cut transfer it reads the entry back to learn whether a
  clear or write took effect.
- After ``rst_n`` every frame software held is forgotten, and software starts
  no APB access until the free list is loaded.
- Egress issues a page's writes as soon as its lookup is accepted, also while a
  later lookup is refused, so an accepted page never waits behind a refused
  one.
- The free-list count and tail advance when a release is accepted in the read
  stage, and a pop in the next cycle then depends on the bypass.
- APB accesses reach the pipeline at least two cycles apart, which the
  four-phase handshake more than ensures. Two releases therefore never meet in
  the free-list read-modify-write.

Faults found in the rules
-------------------------

Five of the paging rules failed as first written. Each fix is a constant in
the model (``FABRIC_RESET``, ``RELEASE_COUNT``, ``WRITE_IF_INVALID``,
``PORT_STALL``, ``ENTRY_STALL``), and setting it to false reproduces the
counterexample. Every counterexample below becomes a bench test with the
stimulus in the order given.

**rst_n with an AXI write outstanding.** ``rst_n`` drops the in-flight pages,
but a write already issued stays in the fabric and its response comes back
later.

1. After init, a page of entry 1 is looked up and gets frame 0, and egress
   issues its write.
2. ``rst_n`` is asserted before the write response. The free list is reloaded.
3. Power-up. The stale write lands and its response reaches egress, which has
   no write outstanding. Had a new page been outstanding, egress would have
   taken the response as its own and completed that page before its data
   landed, which the model flags as well.

The model's fix is that ``rst_n`` also resets the AXI fabric, which is what
AXI itself requires of a master's reset. If the system cannot promise that,
the specification must only allow ``rst_n`` with no write outstanding.

**presetn during a release.** A release cut by ``presetn`` ends with
``apb_slverr`` whether or not the frame was pushed, and a refused release into
a full list ends the same way. Software cannot tell them apart, so it either
releases again (the frame is on the list twice and will be popped for two
entries) or gives up (the frame is lost).

1. A page of entry 1 gets frame 1 and completes.
2. Software reads entry 1, clears it, and releases frame 1.
3. ``presetn`` is asserted before the clk side has taken the release.
   Software gives up and frame 1 is lost. Had the release been done before
   the cut, releasing again would list frame 1 twice.

The model's fix is a release counter readable over APB, which every performed
release increments, so software can read it after a cut release and retry only
if the count did not move.

**APB write racing a pop.** Software reads an entry as invalid, then a lookup
pops a frame into it, and the software write then replaces that mapping.

1. A page of entry 0 gets frame 0 and completes.
2. Software reads entry 0 and clears it, so it holds frame 0.
3. A lookup of entry 0 pops frame 1 into it.
4. Software writes entry 0 with frame 0. Frame 1 is lost.

The model's fix is that an APB write to a valid entry is refused with
``apb_slverr`` and has no effect.

**Single-port page table.** The rules state no stall between the update
stage's write and the next operation's read, but the page table macro has one
port.

1. After init, a lookup of invalid entry 1 is accepted (cycle n).
2. An APB read of entry 0 arrives, and in cycle n+1 it is picked while the
   lookup writes entry 1. Both use the table RAM in the same cycle.

The model's fix (``PORT_STALL``) keeps any operation that reads the table out
of the read stage in a cycle when the update stage writes it. A lookup of an
invalid entry, a clear and a write read no table word and are not held.

**Clear followed at once by a lookup of the same entry.** The in-flight rule
orders lookups against completions and APB accesses, but an APB clear does not
put its entry in flight.

1. A page of entry 1 gets frame 0 and completes, software reads entry 1.
2. A page of entry 1 closes, and its lookup waits.
3. Software clears entry 1. The clear is picked in cycle n.
4. In cycle n+1 the clear turns the valid flop off while the lookup is picked
   and still sees entry 1 as valid. The lookup returns frame 0, which software
   now holds and may release while egress writes it.

The model's fix (``ENTRY_STALL``) holds an operation in the read stage while
the update stage holds an operation on the same entry.

The bypass the rules state is needed. Without it, a pop in the cycle after a
release has been accepted reads the slot before the release has written it.

1. Entries 1 and 0 map frames 0 and 1, and the free list is empty.
2. Software reads entry 0, clears it and releases frame 1, which is accepted
   in cycle n into slot 0.
3. A lookup of entry 0 is accepted in cycle n+1 and pops slot 0. Without the
   bypass it reads the old frame 0, still mapped by entry 1.

Left out
--------

At two tokens a window and two AXI writes a page (residues, then outliers) the
message model passed 35 million states in ten minutes without finishing, and
the cycle model with ``rst_n`` and power-down passed 21 million in five. We
therefore cut both as follows:

- One token a window, so a lookup's tokmask is the whole window and the
  partial clear of filled bits on a same-tag rewrite is not exercised. The
  bench must cover a rewrite of part of a window.
- One AXI write a page. The rule that a completion waits for the page's last
  response is checked against that one response.
- The free list has two frames in one packed word, so port conflicts between
  different words of one free-list RAM are not modelled.
- The cycle model starts after init and has no ``rst_n``, ``presetn`` after
  the clk side has taken the access, or power-down. The message model covers
  those.
- The descriptor's fields, AXI error responses beyond ok and error, the stage
  pages and the outlier lists are not modelled. Descriptor order follows from
  the queues in the message model and is checked in the cycle model.
