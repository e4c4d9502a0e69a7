.. ---------------------------------------------------------------------------
.. r03_six_banks.rst    trial synthesis at six banks
.. ---------------------------------------------------------------------------

=====================================
Run r03: trial synthesis at six banks
=====================================

The RTL of commit ``0093bcd`` was synthesized with ``make synth`` in a scratch
copy whose default of ``BANKS`` was set to 6, to give the second point that the
sizing rule of the specification (section 9) needs. The edit was not
committed.

The two trial syntheses are compared below.

==================  ===========  ===========
Figure              8 banks      6 banks
==================  ===========  ===========
Run                 r02          r03
Cells               104,459      93,896
Registers           25,529       23,266
Macros              12           10
Area with macros    25,890 um2   22,841 um2
SLVT share          10.37%       7.25%
Clock estimate      met, 22 ps   met, 3 ps
==================  ===========  ===========

Each bank costs about 5,300 cells and 1,130 registers, so 50,000 cells is out
of reach at any count from 6 to 10. The rule therefore selects 6 banks and the
planned size is corrected in the specification. The count stays at 8 for now,
because at 6 banks the walk divides the raw link by 6 on the path from the SRAM
output to the next read, which the specification allows only with the link
stored as bank and row. The synthesis estimate puts the latest path of the
6-bank netlist in the ACK coalescer, not in the walk, so the division still has
to be timed at placement.
