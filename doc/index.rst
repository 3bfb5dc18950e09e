foe
===

``foe`` is the UDP/IPv4 fragment reassembly and segmentation offload engine of
one port of a 200GbE server NIC, in ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
