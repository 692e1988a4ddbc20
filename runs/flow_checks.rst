=============================
Flow checks on faulty inputs
=============================

1. Purpose
==========

Every check that the flow makes on its own was run once on an input that it
must refuse, and refused it. The runs below used the real netlists and
layouts of both levels. Each faulty input was written to a scratch folder or
to ``build/``, and none is kept.

2. Results
==========

The checks and what each was fed are listed below. Every one ended its stage
with a non-zero exit code.

=======================  ==========================================================  ===================================================================
Check                    Faulty input                                                Result
=======================  ==========================================================  ===================================================================
SDC read in synthesis    Fast SDC that sources a file outside the readable folders   Synthesis ended with a non-zero code, naming the file that it
                                                                                     could not read
Constraint that          Fast SDC plus ``set_false_path -to [get_pins                ``Error: constraint matches nothing: get_pins
matches nothing          u_decoder.no_such_register/D]``                             u_decoder.no_such_register/D``
Unconstrained endpoint   Real constraints of the time: ``scan_in`` had no input      ``There are 8 unconstrained endpoints.: u_pop_control.pop_word[184]
                         delay in the fast mode, so the stitched chain heads'        $_DFF_P_/SI``, scan stitch stage stopped
                         SI pins were untimed
Illegal macro            Top's write-merge SRAM of port 0 moved 0.1 um east after    ``Error: macro g_slice\[0\].u_write_merge.u_sram.u_ram at
                         the macro stage                                             (52.804, 79.056) is off the 0.432 um grid``
Unconnected supply       VDD pin of one flop disconnected after the grid             ``Error: 1 supply pins are unconnected``
Unconnected supply       One VDD special wire of the grid removed                    ``Error: supply net VDD is not one grid``
Floorplan check          DEF copy with ``mem_rx_data[0]`` moved to the north edge    ``FAIL pins:edges: 1 pins off their edge {mem_rx_data[0] on north}``
Floorplan check          Flow settings with ``CORE_UTILIZATION`` at 55               ``FAIL settings:utilization: core sized for 55%, 62.0% planned``
Equivalence              Stitched netlist with one XOR2 gate turned into an XNOR2    No proof within the 900 s budget, 2,209 points that differ,
                                                                                     non-zero exit
=======================  ==========================================================  ===================================================================

3. Notes
========

The unconstrained-endpoint case was a real gap, found in the partition's
constraints and mended there. The illegal-macro check also caught the first
version of the SRAM placement, whose rotated write-merge SRAMs were judged by
their origin rather than their lower-left corner, and whose read-return
sites were not snapped to the grid. Both were mended in the top's floorplan geometry.

Two kinds of endpoint that the timer lists are not gaps and are let through:
scan inputs of flops that are open between the scan swap and the stitch,
and pins of a hardened block whose view also carries checks against a clock
that the mode's case analysis stops, when another clock times them. A clock
pin held constant by case analysis is not counted as unclocked.

The equivalence check gave no answer on the faulty netlist rather than a
counterexample, which the flow takes as a failure all the same. It costs
the whole budget of 15 minutes, where a good netlist passes in 13 s.

The check of the flow's step decisions (``make check-make-deps``) works on
stand-in files in a copy of the sources rather than on real layouts. With
each stage's database made to depend on its views by date as well, as in
release 1.2, it failed where that release rebuilt the top::

    FAIL  views rewritten with equal content: make -q finds work to do
    FAIL  views rewritten with equal content: remade raim_top 2_floorplan.odb .. final.odb (16), expected nothing
    check-make-deps: 13 of 15 passed

With the settings line of the stamps unstripped, as it was, one more
variable in the shell's environment made make -q find work at both levels.
That line held a space for every variable that make knew, so a stamp
changed with the environment. On the Makefile of commit a6acdde the check
passed 3 of its 15 cases. That Makefile could not plan an empty build, and
make -q always found work to do.
