============
oiapoque-dmt
============

oiapoque-dmt is the two-subband DMT transmit synthesizer of one 200G IM/DD lane, in ASAP7.
Its documents are:

* `Specification <specification.rst>`_, the design with its schedule, arithmetic,
  floorplan, clocking and budgets.
* `Interface <interface.rst>`_, the ports and ring registers of both levels and the
  outcome wherever requests meet.
* `Integration notes <integration.rst>`_, what the encoder, the DAC interface, the ring
  host and the chip's power grid must provide.
* `Design review <design_review.rst>`_, the failing cases found in the plan and in later
  changes, and what covers each.
