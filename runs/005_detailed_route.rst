Run 005: detailed routing of run 004, not finished
==================================================

Detailed routing was started on the global-route database of run 004 to see
the whole flow once, with setup and hold still open (``make route``, 8
threads, at most 64 router iterations). The session ended before it
finished, so the run produced no routed database, fill or GDS.

The router's own lines give its progress:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 24374 violations.
   [INFO DRT-0199]   Number of violations = 34450.
   [INFO DRT-0267] cpu time = 05:24:03, elapsed time = 00:42:23, memory = 29332.78 (MB), peak = 30932.55 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 70% with 18815 violations.

The first iteration took 42 minutes and 31 GB at its peak, and the second
about as long. At that pace the router needs well over an hour more, so a
whole sign-off run does not fit in the rest of a session after it. The next
pass should start detailed routing with timing nearly met, as this one did
not, and leave about two hours for routing and the sign-off run together.
Memory stays well inside the machine's 48 GB at 8 threads.

Not covered: the violation count at the end, antennas, fill, the GDS and
every sign-off figure that needs them.
