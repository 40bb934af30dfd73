Nikau-RMC
=========

Nikau-RMC is the rendezvous match engine of the NIC, built in ASAP7 at 1.0 GHz as one top level and four hardened slices.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
