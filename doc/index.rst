=====
ibecc
=====

Documents of the ``ibecc`` in-band ECC engine:

* ``spec.rst``, the specification with the floorplan, clocking and budgets
* ``interface.rst``, ports, protocols and registers
* ``integration.rst``, notes for SoC integration
* ``design_review.rst``, the findings of the plan review and their fixes
