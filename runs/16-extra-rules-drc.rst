DRC with the kit's extra rules
==============================

The block's sign-off configuration runs the kit's DRC deck without its extra rules (``decks.extra_rules = false``), as a release run does above 10,000 cells, because the extra rules run for most of an hour on this block. We ran them once with a copy of signoff/jalousie.toml whose only change was ``extra_rules = true``, on the GDS of run 10's repaired block (the run of record at the time), in a build folder of its own:

.. code-block:: text

   signoff run build/drc-extra/jalousie.toml --only drc -D flow_build=build/flow-clean/repair --out build/drc-extra/out

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2898 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules, against 590 in the normal sign-off run, and every report (front end, back end, wells and the six extra-rule parts) holds no marker. There was nothing to fix in the flow and nothing to list.

Not checked: the SRAM macros inside (the kit's own cells), and metal and active density, which sign-off leaves out for a block that the SoC fills. The run took 48 minutes with the extra-rule parts running side by side.
