==============================================
Run S1: random seeds beyond the bench's own
==============================================

The bench's random run uses one seed. A sweep of 201 seeds (100 to 300) of
each of two shapes of that run was made on the bench and RTL of 2b0227d
(RTL d44dc2b), built in Verilator. It is not part of the bench, whose run
count and time are bounded.

============================================== ======= ========================
Shape                                          Failed  Seeds
============================================== ======= ========================
``+test=random`` (bench default shape)         3       136, 179, 217
``+wildcards=150 +buckets=4 +keys=24``         5       122, 178, 184, 193, 280
============================================== ======= ========================

Every failure is one fault: a post-pipe result leaves ahead of the result of
an earlier arrival of the same communicator, which the interface forbids
(section Order). For seed 122 the scoreboard printed::

   ERROR run random seed 122 cycle 8191: result POST_MATCH ... of POST comm 103 ...
   accepted at cycle 8147 left ahead of arrival comm 103 ... (bank 0 bucket 165) ...
   accepted at cycle 8115

Seed 22 of the second shape had failed the same way on eee7c56 during the
mutant work and passed on d44dc2b, so that fault was hidden, not fixed.
