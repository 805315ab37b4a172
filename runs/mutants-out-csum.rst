Mutants: the out_csum survivor after 6ffb841
============================================

After the ``in_check`` change of commit 6ffb841 the mutants check draws a
different sample. On the RTL of 64ba937 it passes with one control mutant
left:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 356 s
     note: survivor 94 (control): rtl/out_csum.sv:305: u_out_reader.u_csum.stage1_last
     stuck at 1 in 'stage1_valid & stage1_last', in the logic of u_out_reader.u_csum.info2_valid

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants
     - Control mutants
   * - full run 09 (sample before 6ffb841)
     - 30 of 30
     - 20 of 20
   * - 64ba937 (new sample)
     - 30 of 30
     - 19 of 20

What the mutant changes
-----------------------

The mutant sets ``info2_valid`` on every beat of the summing read instead of
on its last beat only. The capture of the ``info2_*`` fields on line 307 is
not changed, so they are still written at the last beat alone. The extra
pulses run down ``info3_valid`` and ``info4_valid`` and make ``info3_*``,
``info4_*`` and ``info5_*`` load again on beats that are not the last.

Why no port can see it
----------------------

The mutant is equivalent, so no test can catch it. The ``info`` stages feed the
outputs only through ``stage6``, which loads ``info5_*`` in a cycle with
``stage5_valid`` set. That cycle comes four cycles after a last beat in
``stage1`` that no reset cut short. The stage valids and the ``info`` valids
are cleared by the same reset and move in step, so in that chain of cycles
``info2`` loads the last beat, and ``info3``, ``info4`` and ``info5`` each load
the stage before them, in the RTL and in the mutant alike. The value that
``stage6`` takes is therefore the same in both. An extra load in between
copies a value that was already there, or one that the last beat's chain
overwrites before ``stage6`` reads it. This holds from any starting state,
because neither the stage valids nor the ``stage1`` and field registers depend
on the ``info`` stages.

A module-level proof agrees. A Yosys miter of ``out_csum`` against the
mutated copy, with the kit's clock gate model and every output compared in
every cycle from a zero start, was converted by SymbiYosys (``multiclock
on``) and reported equivalent by ABC (``&scorr`` then ``dprove``) in 7 s. The
same proof found a counterexample for ``stage2_last`` stuck at 1 (line 277).
Every run of the top-level testbench passes on the mutated RTL.

The bench is not changed for this mutant. The survivor stays in the figures,
within the bar of 14 of 20.
