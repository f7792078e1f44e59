================
ipcd documents
================

The ipcd block is the Arrow IPC stream deserializer of the query-offload
card, with delta dictionaries, implemented in ASAP7 at 1.125 GHz.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Contents
   * - `ipcd specification <specification.html>`_
     - design and data flow, units and their pipelines, dictionary versions,
       limits, error handling, clocks, resets, test, memories, body latency,
       floorplan, power grid and clock structure
   * - `ipcd interface <interface.html>`_
     - ports, timing at the ports, handshakes, stream format, write master,
       descriptor, dictionary read port, error codes, APB registers, and the
       outcome where requests meet
   * - `ipcd design review <design_review.html>`_
     - failing cases found in the plan and the unit interfaces, with their
       fixes and coverage
   * - `ipcd integration notes <integration.html>`_
     - instances, clocks, forwarded clock and bridge reset, port budgets,
       reset sequence, power and IR share, open items
