=====
ibecc
=====

Documents of the ``ibecc`` in-band ECC engine:

* *ibecc specification*, the specification with the floorplan, clocking and budgets
* *ibecc interface*, ports, protocols and registers
* *ibecc integration notes*, notes for SoC integration
* *Design review*, the findings of the plan review and their fixes
