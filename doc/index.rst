============
Polegate-DFC
============

Polegate-DFC is the layer-parallel dataflow core of a wafer-scale training
processor. Each copy holds one layer's 64-by-256 BF16 weight slice in SRAM,
computes the forward and backward products of every sample with sixteen tiles of
four lanes, and exchanges activations and gradients with its neighbours over
credit links. It is a hard macro in ASAP7 for 1.125 GHz.

The plan and the documents that follow from it are listed below.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review

The units and their verification are described in these documents.

.. toctree::
   :maxdepth: 1

   lane
   top_units
   registers
   links
   protocol_model
   verification
