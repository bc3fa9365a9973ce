r36: read of the units the functional read left out
===================================================

The functional read before the freeze (run r28) did not reach
``engine_lane``, ``carry_buffer``, ``metal_option`` or the proof harnesses
of ``formal/``. They were read on commit a411bd9, by reading and, for the
harnesses, by running the proofs again. No RTL changed.

RTL units
---------

``engine_lane``, ``carry_buffer`` and ``metal_option`` were read against the
Atrium-PUD Specification, sections Subtraction engine and Metal options,
and against their instances in ``subtraction_engine`` and ``config_regs``.
No fault was found, and no case was written.

- ``engine_lane``: the weight of every ``weight_now`` from 0 to 4 fits its
  10 bits (1,020 at most), the product of a 16-bit amplitude and that
  weight fits the 26-bit product, and the rounded contribution fits 16 bits.
  ``load_factor`` (``record_found``) takes the multiplier in the deciding
  cycle, ahead of the next sweep, so it does not meet a template weight
  that a sweep uses.
- ``carry_buffer``: its clock gate also opens while ``rst_n`` is low. At
  the release, the reset synchronizer's output changes after the clock
  edge, so the ring sees that edge still in reset, and in any case every
  input of the ring is zero in the engine's reset state, so no word moves
  in without a ``step``.
- ``metal_option``: both ties are kept, and the parameter only selects the
  strap, as the specification states.

The read of these three units was made by the same engineers who integrated
revision B, not by a fresh reader.

Proof harnesses
---------------

A fresh reader read ``record_count``, ``record_wait`` and ``record_credit``
with their scripts against the RTL, the specification and r29, and ran
them again in a folder of its own. It found the three sound as documented,
and reproduced their results: ``record-count`` proved at 54 (12 s) and
failing at 55 and 56 with a count of 2 (steps 143 and 145),
``record-wait`` proved at 54 (43 s) with its trace at 4, ``record-credit``
proved with a take reached in step 88. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Finding
     - Severity
     - Result
   * - The planted fault ``record_count_wait_56`` matched any failure of
       the target, a tool that did not start among them, and its patch
       applied only with fuzz
     - medium
     - fixed (commit eb1f656): it is caught only by ``count of 2``; seen on
       the trace (13 s) and not on a run without sby; every fault patch
       now passes ``git apply --check``
   * - The credit counter of ``record_wait`` equals the engine's
       ``in_record_path`` by reading only
     - low
     - already listed; the reader compared them line by line and found them
       equal in reset, clear on ``bist_en``, take and return
   * - ``test_mode`` is 0 in all three harnesses
     - low
     - already stated; the Atrium-PUD Interface allows it high only in scan
   * - ``record_credit`` has one cover, a take in step 88 of 90; none
       reaches a full credit count or shows ``credit_ready`` holding a
       window back
     - low
     - listed as a weakness
   * - ``record_count`` leaves the engine's ``channel_reset`` open, which
       the specification did not say
     - low
     - the specification now says so; the input feeds only the template
       load

Not checked by the reader: ``WAIT_LIMIT=5``, the run with
``CREDIT_RULE=0``, and other engines on ``record_wait``.
