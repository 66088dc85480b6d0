..
   ---------------------------------------------------------------------
   index.rst  Contents of the pse documents
   ---------------------------------------------------------------------

==========================================
Hitching-PSE documents
==========================================

Hitching-PSE is the partition-search rate engine of an AV1 encoder core, on
ASAP7 at 900 MHz. Its documents are listed below.

=========================  ====================================================
Document                   Contents
=========================  ====================================================
``spec.rst``               Specification with the floorplan and clocking
``interface.rst``          Ports, formats and registers
``design_review.rst``      Review of the plan, its fixes and their tests
``integration.rst``        Notes for chip integration
``release.rst``            Release contents, build and known limits
=========================  ====================================================

Run records and their table are kept in runs/.
