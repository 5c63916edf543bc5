Murphi models and their fault copies
====================================

All runs are at commit c88eabc with Rumur v2025.02.02 (Debian package ``rumur``
2025.02.02-1, installed for these runs) and cc 12.4.0, two threads a verifier and one
verifier at a time. The models and what they check are described in the section "Ordering
models" of the specification.

Both models (run model-1)
-------------------------

``make model`` compiled each model (``rumur --threads 2``, then ``cc -O2 -mcx16``) and ran it
with ``timeout 300``. It passed in 193 s of wall time, compiling included. The last lines of
``build/model/update_order.log`` and ``build/model/bank_pipeline.log``::

    model update_order
    State Space Explored:
            297447 states, 16062138 rules fired in 145s.
    model bank_pipeline
    State Space Explored:
            1233339 states, 8262752 rules fired in 43s.

Both logs end with ``Status: No error found.``. The search of ``update_order`` ended at about
46 s with 290,000 states, and the rest of its 145 s went to the proof of its liveness property
(``trying to prove remaining liveness constraints... 289343 constraints remaining``). It used
about half of the 300 s limit. The state count of ``bank_pipeline`` equals the count that its
commit message gives. All 15 cover statements of ``bank_pipeline`` were hit, the least often
``lookup hits a mapping already evicted`` (3,912 times) and ``lookup during the sweep`` (3,264).

Bypasses removed (runs model-fault-1 and model-fault-2)
-------------------------------------------------------

The plan names two bypasses that let an update read a set before an earlier update has
written it. The write in the cycle after a read replaces its way in the word read, and the
entries of the write buffer replace their ways at way select. The commit that brought
``bank_pipeline`` into line with the RTL states that removing either bypass is caught, but kept
no fault copy and no log. The new target ``make model-faults`` (in
``model/model.mk``) applies each patch of ``model/faults`` to a copy of its model in
``build/model/faults``, builds and runs the copy as ``make model`` does, and passes only if the
verifier exits with status 1 on the assertion or invariant that the patch names on its
``Expected:`` line. A build error, a time-out, another error or no error fails the target. The
three patches remove the write after read, the write buffer at way select, and the write after
read for lookup reads only, which is the case of review finding DR-8.

``make model-faults`` passed in 23 s (run model-fault-1)::

    model fault bank_pipeline-write_after_read
            225979 states, 1050608 rules fired in 5s.
    model fault bank_pipeline-write_after_read stopped on "update fills another way than sequential order"
    model fault bank_pipeline-write_buffer
            102492 states, 397006 rules fired in 2s.
    model fault bank_pipeline-write_buffer stopped on "update fills another way than sequential order"
    model fault bank_pipeline-lookup_write_after_read
            358411 states, 1493470 rules fired in 7s.
    model fault bank_pipeline-lookup_write_after_read stopped on "lookup reply is not the newest mapping presented up to the lookup"

The error lines in the logs are::

    Assertion failed: build/model/faults/bank_pipeline-write_after_read.m:429.5-85: update fills another way than sequential order
    Assertion failed: build/model/faults/bank_pipeline-write_buffer.m:427.5-85: update fills another way than sequential order
    Assertion failed: build/model/faults/bank_pipeline-lookup_write_after_read.m:467.5-469.73: lookup reply is not the newest mapping presented up to the lookup

The trace of the first fault (model-fault-2, ten cycles) is the case the bypass exists for. An
update of tag 1 fills way 0 and waits in the write buffer while the next update, of tag 0,
reads the set. The write goes to the SRAM in the cycle after that read and leaves the buffer,
so at way select the second update finds both ways empty, takes way 0, and the reference,
which applies updates one at a time, takes way 1.

The fault copies stop at their first error, so their state counts depend on the timing of the
two threads. A second run of the target after the bad-input run (model-fault-2, 20 s) stopped
on the same three errors after 143,093, 230,807 and 270,471 states. Six earlier runs of the
first copy by hand stopped on the same error after 90,196 to 268,999 states. The logs left in
``build/model/faults`` are those of model-fault-2.

Bad input (run model-fault-bad-1)
---------------------------------

Three empty patches under the fault names, in a folder outside the repository, leave each copy
equal to the correct model::

    make model-faults MODEL_FAULT_PATCHES=/tmp/model-fault-bad

    model fault bank_pipeline-write_after_read
            1233339 states, 8262752 rules fired in 42s.
    model fault bank_pipeline-write_after_read FAILED: exit status 0, error "", expected "", see build/model/faults/bank_pipeline-write_after_read.log
    make: *** [model/model.mk:35: model-faults] Error 1

The copy explored the whole space of the correct model and found no error, so the target
failed at its first fault, as it must. The first attempt of model-fault-1 also failed, at
once, because GNU patch 2.8 would not create its output file through the ``build`` link
("Too many levels of symbolic links"). The target now writes the patched copy to standard output.

============================================ ============ =========== ====== ================================
run, model                                    states       rules       time   result
============================================ ============ =========== ====== ================================
model-1, ``update_order``                     297,447      16,062,138  145 s  no error found
model-1, ``bank_pipeline``                    1,233,339    8,262,752   43 s   no error found
model-fault-1, write after read removed       225,979      1,050,608   5 s    update fills another way
model-fault-1, write buffer removed           102,492      397,006     2 s    update fills another way
model-fault-1, lookup write after read        358,411      1,493,470   7 s    lookup reply is not the newest
model-fault-bad-1, empty patch                1,233,339    8,262,752   42 s   no error found: target FAILED
============================================ ============ =========== ====== ================================

Not run or not checked
----------------------

No fault copy of ``update_order`` was made, so nothing shows that its order, lookup or
liveness checks fail when the hold rule, the stamp arbiter or the compare with the input
buffers is removed. The fault copies of ``bank_pipeline`` were not run without the update
path's assertions, so whether the lookup assertion alone catches the first two faults is not
known. The models were not run at larger sizes (more updates, deeper queues, four ways), and
``update_order`` at its present size takes about half of the time limit. Neither target is run
by the test command, and no bench test is recorded as coming from a counterexample of either
model.
