Flatonia-HFC
============

Flatonia-HFC is the heavy-flow classifier of a four-port 400GbE telemetry
probe, built in ASAP7 as four hardened ingress slices and a top.

* `Specification <spec.rst>`_
* `Interface <interface.rst>`_
* `Slice <slice.rst>`_
* `Top <top.rst>`_
* `Protocol models <models.rst>`_
* `Design review <design_review.rst>`_
* `RTL changes after freeze <rtl_changes.rst>`_
* `Integration notes <integration.rst>`_
* `Coverage <coverage.rst>`_
* `Netlist simulation <netlist_simulation.rst>`_
* `Flat timing <flat_timing.rst>`_
* `Power <power.rst>`_
