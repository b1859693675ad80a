.. ==========================================================================
.. index.rst  Contents of the VMOU documents
.. ==========================================================================

==============
VMOU Documents
==============

These documents describe the vector memory-ordering unit (VMOU), its ports and registers, its integration into
the vector core, and the findings of its design review.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   handoff
   release_notes
   design_review
