Release runs
============

After the closing ``make signoff`` (run record Closing whole run), the
sign-off command ran once more on each configuration with ``--release``, in
the same clean checkout of commit 1df3235 and on the same build, each into a
folder of its own (``build/signoff/release_base``,
``build/signoff/release_eco``). At a release no item may stay open, so a row
of ``signoff/pending`` no longer turns a failed check into an open one.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1851 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL blstm_enc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1779 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS blstm_enc-eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - checks passed
     - failed
   * - ``release-base``
     - ``signoff/blstm_enc.toml``
     - SIGNOFF FAIL
     - 29, with the record check within 2% of ``signoff-5``
     - mutants, 25 of 30 against 26
   * - ``release-eco``
     - ``signoff/blstm_enc_eco.toml``
     - SIGNOFF PASS
     - 31, with the record check within 2% of ``eco-2``
     - none

The end-of-utterance revision passes its release. The base revision fails
its release on the mutant bar alone, the item that ``signoff-5`` left open,
with the five survivors of ``signoff/pending``. The other figures of both
runs equal those of ``signoff-5`` and ``eco-2``. The base run took 53
minutes and the revision's 57, at six cores each, one after the other.
