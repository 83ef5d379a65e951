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
