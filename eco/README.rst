Release 1.1 patch
=================

``failsafe.patch`` holds every source change of release 1.1 against the release 1.0 tree:
the decision unit's RTL, the reference model and its test, the case generator with the
cases that it writes, the top-level bench and the decision unit test. Make applies it to a
copy of the tracked tree under ``build/dbd_failsafe/src`` and writes a design description
for that copy, so the release 1.0 sources, cases and databases stay as they are.

The patch is made with ``git diff`` over ``rtl/``, ``model/``, ``tb/`` and ``tests/``.
To change release 1.1, apply the patch to a checkout, edit there, regenerate the cases
with the patched ``model/gen_cases.py``, and write the difference back into this file.
The specification and the interface describe release 1.1 directly, with what release 1.0
did differently.

Release 1.4 patch
=================

``rotation.patch`` holds every source change of release 1.4 against the release 1.1
tree: the ingest's RTL, the reference model with the case generator and the window run's
cases that it writes, and the ingest unit test's model. Make applies ``failsafe.patch``
and then this patch to a copy of the tracked tree under ``build/dbd_rotation/src`` and
writes a design description for that copy. To change release 1.4, apply both patches to
a checkout, commit the first as the base, edit, regenerate the cases with
``model/gen_cases.py``, and write ``git diff`` over ``rtl/``, ``model/``, ``tb/`` and
``tests/`` into this file.

Metal-only form of release 1.4
==============================

``metal_only/`` holds the release 1.4 change made from the spares of release 1.3 in
metal alone: ``rotation_spares.v``, the compare as 25 cells of the spare mix, and
``rotation.tcl``, the stage that rewires the spares to it, checks the registers' next
state against the resynthesized netlist and routes the changed nets incrementally. The
layout of release 1.4 does not use it (specification, ECO stage), so neither make nor CI
reads these files. They run as ``flow/rotation.tcl`` and ``eco/rotation_spares.v`` under
``make rotation`` at commit f02fe3e, where the cells were checked on the synthesized
netlist only.
