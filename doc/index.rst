.. ----------------------------------------------------------------------------
.. index.rst
.. Contents of the Lairg-RAST documents
.. ----------------------------------------------------------------------------

==========
Lairg-RAST
==========

Lairg-RAST is the XY-mode digital-phosphor rasterizer of the acquisition
ASIC, hardened in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release
