Sakata-MLE
==========

Sakata-MLE is the receive match engine and buffer offset manager of the 800G
HPC NIC. It matches parsed receive headers against posted receive entries,
carves each message's buffer offset, tracks the message until its bytes are
written, and unlinks used-up entries. It is one flat ASAP7 block at 937.5 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   power
   design_review
