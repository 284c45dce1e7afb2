Pipestone-AVC
=============

Pipestone-AVC is the access-vector cache of the fabric-attached memory
device, in ASAP7 at 1.1 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   model_check
   release_notes
