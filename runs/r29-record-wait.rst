r29: record wait bound
======================

``make record-count`` proves the engine's count of records found but not
taken at 0 or 1 while every offered record is taken within 54 cycles. The
arbiter's side of that bound was argued only. This run proves it with ``make
record-wait`` and proves the engine's credit rule, which it needs, with ``make
record-credit``. The formal files are those of commit 08d9ef7, run on the RTL
of commit 4b9c315, which differs from release 1.2 by the REVISION register in
``config_regs`` and the flash spacing in ``channel``. At most three runs went
at once.

Results
-------

.. list-table:: Runs
   :header-rows: 1
   :widths: 36 18 46

   * - Command
     - Time
     - Result
   * - ``make record-wait``
     - 49 s
     - proved at 54, k-induction depth 6, smtbmc z3
   * - ``make record-wait WAIT_LIMIT=5``
     - 62 s
     - proved, the least limit
   * - ``make record-wait WAIT_LIMIT=4``
     - 4 s
     - induction fails, then the bounded check finds channel 0 not taken
       after 4 cycles in step 10
   * - ``make record-credit``
     - 56 s
     - facts by abc pdr 23 s, credit rule by k-induction 1 s, a taken record
       reached in step 88 with yices 32 s
   * - ``make record-count``
     - 13 s
     - proved at 54, unchanged
   * - ``record_wait.sby`` induction at 54 with ``CREDIT_RULE=0``, by hand
     - 2 s
     - UNKNOWN: the induction step fails on ``short_wait`` of channel 1, as
       expected without the credit rule
   * - ``signoff run signoff/atrium.toml --only faults -j 4``
     - 101 s
     - PASS, 6 of 6. ``record_wait_4`` printed ``record wait: FAIL at wait
       limit 4, channel 0 not taken after 4 cycles in step 10``, and its
       clean copy proved 54 in 54 s

The cones match those of the proof made on release 1.2: 437 cells in
``record-wait``, 142 and 151 in the two stages of ``record-credit``. The widest sum is 11 bits in ``record-wait`` and 21 bits in
``record-credit``, so yices may serve the cover. The kit cells that
``metal_option`` places for the REVISION register are read from the kit's
Liberty as blackboxes and fall outside the cone. ``channel`` is not read, only
its reset and credit wiring, which the flash spacing did not change.
``record_credit.sv`` connects the engine's ``channel_reset`` to a free input.
``record_count.sv`` leaves it unconnected, which the front end warns about,
and it lies outside that cone.

Trace at 4
----------

Vectors read from channel 3 on the left to channel 0 on the right, and so do
the waits. Step 0 is the reset, and no record is offered before step 6::

   step hold soft_reset found rec_valid rec_ready grant waited
   6    0    0000       1100  0011      0000      -     0 0 0 0
   7    0    0000       0010  1111      0010      1     0 0 1 1
   8    0    0110       0110  1001      0100      2     1 1 0 2
   9    0    0110       0010  1001      1000      3     2 0 0 3
   10   1    1110       0000  0001      0000      0     0 0 0 4

Channel 0 first offers its record in step 6. The grant, chosen a cycle ahead,
takes channel 1 in step 7, is lost to the SOFT_RESET of channels 1 and 2 in
step 8, and takes channel 3 in step 9. In step 10 it reaches channel 0 in the
first cycle of an MBIST hold, which stops the arbiter. The hold's soft reset
clears channel 0 in step 11.

Read, not run
-------------

The ``credits`` counter of ``record-wait`` was read against
``subtraction_engine``, ``channel`` and ``atrium_core`` of this RTL: reset by
the core reset (the engine's ``config_rst_n``), cleared on ``bist_en``
(``credit_clear``), up on ``rec_valid && rec_ready`` and down on that channel's
``credit_return`` while not zero. Its equality with ``in_record_path`` is not
proved. abc pdr on ``record-wait`` and z3 on the cover were not tried again;
both took over 300 s in the proof made on release 1.2.

Not covered
-----------

- The builder's ``record_not_lost`` assertion, which the formal front end does
  not read.
- ``test_mode`` high, and the link domain with its asynchronous FIFOs.
- An overfill of the record FIFO without the credit rule; it needs more than
  512 records.
- The rest of the sign-off, synthesis and layout: the RTL did not change.
