Gray pointer buses at placement
===============================

``make check-gray`` measured the two Gray pointer buses of the placed
partition at SS, with the sign-off SDC and the placer's wire estimate, so the
figures are estimates until the routed partition is extracted. The sixteen
buses of the block are the eight placements of these two, which share one
layout.

.. code-block:: text

   bus             bits   delay ps  spread ps  result
   write_gray         4      100.6        5.3  PASS
   read_gray          4      111.4       15.7  PASS
   limits: delay 800.0 ps, spread 200.0 ps

Synthesis merges bit 3 of each Gray pointer with bit 3 of its binary
pointer, since the two are equal, so the source of that bit is the register
``write_binary[3]`` or ``read_binary[3]``. An earlier SDC selected the
sources by the name ``write_gray`` and left bit 3 at the general 1.0 ns
bound. The partition now bounds every crossing to 800 ps, and the script
finds the sources from the synchronizers' inputs, so bit 3 is held to the
same limit.
