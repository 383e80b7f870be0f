Key-switch digit decomposer
===========================

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
