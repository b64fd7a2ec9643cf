==============
Mummichog-PIMC
==============

Mummichog-PIMC is the uplink PIM canceller hard macro for ASAP7 at
1.0625 GHz. Its documents are the following.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   release_notes
