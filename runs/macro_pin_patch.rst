.. ===========================================================================
.. macro_pin_patch.rst    Patch stage reads wires without the opcode stream
.. ===========================================================================

==============================
Macro pin patch reader
==============================

The patch stage (6_3, flow/macro_pin_patch.py) adds met4 rectangles where
a routed wire meets a pin of sky130_sram_1kbyte_1rw1r_32x256_8 through a
neck below the 0.30 um minimum width, or stops a notch short of the pin.
Before the stage existed these landings gave 410 NS Metal markers (run
record "Buffered channels and ECO") and 820 m4.1 markers (run record
"Routed layout").

1. Cause
========

The script read the router's own patches (RECT entries of a wire) by
decoding the raw wire opcode stream with two constants of its own, an
opcode mask of 0x1F and a RECT code of 14. That stream is OpenROAD's
internal storage, so a change of its encoding in a new tool version
would have moved every patch it read without an error. The router's
patches cannot be left out, because they take part in the neck and
spacing checks at the pins. The test database holds 2,545 of them, 131 on
met4.

The public wire shape iterator (dbWireShapeItr) returns these patches as
shapes, but the Python module of the installed OpenROAD (version 26Q2)
does not contain it. dbWireDecoder.getRect() is there, but it cannot
return the offsets, because they are int& arguments that the binding
does not map.

2. Change
=========

The script now reads every wire through public odb calls and the DEF
writer:

* segments and vias of each path with dbWirePathItr, as before
* special wires with dbSWire and dbSBox, pin shapes with dbITerm, as before
* the layer and anchor point of each RECT with dbWireDecoder (a junction
  point through dbWire.getCoord())
* the offsets of each RECT from a DEF of the block, written by
  odb.write_def into a temporary folder beside the output and removed
  after reading

The two sources are checked against each other, and any difference stops
the run with exit status 1. Before patching, the RECT count of the DEF's
NETS section must equal the decoder's count, and every net's RECTs must
sit on the same layers and anchor points in the same order. After
patching, the block is read again in the same way, and every net's
rectangles must equal those read before plus exactly the patches added
to it. The log then shows ``452 of 452 patches read back``. The file's
magic number is checked before read_db, because read_db aborts the whole
process on a file that is not a database. The patch rules, the layer
rules and the report format are unchanged.

3. Comparison
=============

Both versions ran on 6_2_eco.odb of the run of record "Padded north
strip" (flow a9afb27, ECO stage 2d756b9), with the arguments of the
Makefile rule and their output in a scratch folder:

.. code-block:: text

   openroad -python -exit -no_splash flow/macro_pin_patch.py --odb 6_2_eco.odb \
       --out 6_3_patch.odb --master sky130_sram_1kbyte_1rw1r_32x256_8 --layer met4 \
       --report 6_3_patch.rpt

The following table lists the summary line of both reports.

==================  ===========  ===========
Item                Old reader   New reader
==================  ===========  ===========
Pins examined       608          608
Patches added       452          452
Pins skipped        0            0
Unreached           0            0
On other layers     104          104
Single-pin nets     256          256
Run time            32.8 s       31.5 s
==================  ===========  ===========

The two reports are identical line by line, and equal to the stage's
report of the run of record below their first line. The two output
databases are byte-identical, and so are the DEF files written from them
by odb (74,691,770 bytes). The met4 RECTs that each output holds beyond
the input were listed per net with their corners and sorted. Each list
has 452 entries, and the lists are identical. On the input, the met4
shapes of the old and the new reader were also compared net by net, and
for all 40,040 routed nets they were the same (6,451 shapes). The same
held on li1, met1, met2 and met3.

4. Bad inputs
=============

Each run in the following table stopped with exit status 1, with the
message shown after ``macro_pin_patch: ERROR``, and wrote neither the
database nor the report.

========================================  ============================================================
Input                                     Message
========================================  ============================================================
6_2_eco.odb with the eight SRAMs removed  no instance of a master matching
                                          sky130_sram_1kbyte_1rw1r_32x256_8
5_cts.odb (placed, no routed wire)        net u_store/g_bank\\[0\\].u_sram/net3170 at
                                          u_store/g_bank\\[0\\].u_sram/u_macro/din0[0] is not routed
A text file named garbage.odb             bad/garbage.odb is not an OpenDB database
100th patch written 10 nm east            net u_store/g_bank\\[1\\].macro_data\\[17\\]: patches read back
                                          differ from those added
One RECT of net1460 dropped in reading    net net1460: 0 RECTs in the DEF against 1 from the decoder,
                                          or on other points
========================================  ============================================================

The last two runs used 6_2_eco.odb and a wrapper in the scratch folder
that loads the script and replaces one of its functions (the patch
writer or the DEF reader). The script itself was not changed for them.
The input has no wire junction, so the junction case was tried by
appending a RECT straight after a junction of net1460. It was read at
the junction point, 0.40 by 0.60 um at (3075.000, 695.100) um, as
written.

5. Not checked
==============

* A truncated database still aborts inside read_db with exit status 134
  and the tool's message (odb file is invalid). make stops on it all the
  same, because the recipe runs with pipefail.
* The make rule itself was not run, the script was called directly with
  its arguments.
* RECTs inside a shielded path (+ SHIELD) are not parsed. Such a RECT
  would stop the run at the per-net check, so it cannot pass unread.
* Every run writes the block's DEF twice (75 MB each) into the output
  folder. The DEF step can go once the Python module provides
  dbWireShapeItr or returns the offsets of getRect().
