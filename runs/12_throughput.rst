Throughput at the media latency bound
=====================================

The goal ``bench_write_interval_cycles`` (at most 7.0 cycles per logged write
on the workload run) read 7.11 in run 27. The workload run sets the media
latencies to the bound of the specification: a 60-cycle read and persists of
(7 x 32 - 45 - 60) / 2 = 59 cycles. By Little's law, 7.11 x 32 = 227.5 cycles
per entry cycle against 60 + 2 x 59 + 45 = 223 that the bound allows, so about
6 cycles per entry cycle lay outside the block's measured share of 43.

Window
------

The bench's figure now comes from 16 x ``TRACKER_DEPTH`` (512) logged writes
after a warm-up of 4 x ``TRACKER_DEPTH`` (128). The earlier window, 128 writes
after the first 32, is printed beside it. The two agree within 0.01 cycles in
every run below.

Measurement
-----------

``make bench-probe`` builds the bench with a probe bound into the block
(``tb/probe``, not part of the sign-off's bench) and reports the life of every
tracker entry over the same window. Means in cycles, before and after the
change below:

=============================================  ==========  ==========
Step                                           Before      After
=============================================  ==========  ==========
allocation to read issue                       2.00        2.00
read issue to read return                      61.00       61.00
read return to old-data line queued            2.00        2.00
old-data line queued to written                6.65        7.29
read return to header lane filled              4.00        4.00
lane filled to header line queued              8.50        4.61
header line queued to written                  7.23        7.32
line written to persisted (each of three)      60          60
last record persisted to release               6.00        6.00
release to new line queued                     3.12        3.00
new line queued to written                     7.52        6.21
new line persisted to free                     2.00        2.00
free to the next allocation of the entry       **5.94**    2.92
allocation to free                             221.37      216.14
entry cycle                                    227.32      219.07
head write refused, tracker full (cycles)      1,366       2,316
head write refused, media side not ready       1,083       0
tracker full (share of cycles)                 38.5%       66.8%
write port busy                                63.3%       65.8%
figure, new window / old window                7.10 / 7.11 6.84 / 6.85
=============================================  ==========  ==========

The header line was the last of an entry's record persists in all 512 lives.
The missing cycles were the wait from a free to the next allocation. In 1,083
cycles a write waited at the head with a free entry while the media side
refused it: after every take of a record sequence number, the ring's ready
signal stayed low for three cycles, so persistent writes could be allocated
only every fifth cycle, and the four frees that a header line's persist
completion releases at once queued behind that cadence.

Fix
---

The ring's ready pipeline now judges the sampled number and the two after it
and counts the takes since its sample, so persistent writes can be allocated
every second cycle, the head's own cadence. Only a close by the idle timer,
which rounds the number up, still refills the pipeline. The log-full flag is
judged the same way in every cycle, so it stays exact for the number that an
allocation takes. An assertion holds takes at least two cycles apart. A new
protocol model (``model/ulu_sequence.m``) checks the ready pipeline against
the slot, header-line, window and record-queue limits and that the log-full
flag is exact. With only the last take counted it fails after 24 cycles with a
stale log-full flag.

This was the first of the design attempts. It met the goal, so no other
candidate was tried (a fence giving up its allocation slot, a released new
line first at the write port, a shorter persist decode).

Results
-------

=========================================  ========  ========
Figure                                     Before    After
=========================================  ========  ========
write interval, 512 writes after 128       7.10      6.84
write interval, earlier window             7.11      6.85
block's share of an entry cycle            49.3      41.1
synthesized cells                          77,851    78,059
worst setup at placement (SS)              +25.7 ps  +28.1 ps
=========================================  ========  ========

All twelve bench runs pass, and ``make model`` passes the three models. The
sign-off's function checks (``--only lock,design,bench,mutants,coverage``)
passed with 29 of 30 mutants caught over all modules and 19 of 20 in control
logic, the two survivors being the equivalent ones listed in the verification
document. The whole sign-off of the layout built from this RTL is recorded in
the closure record.
