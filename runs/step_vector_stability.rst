Step-vector stability analysis
==============================

Run: ``python3 model/stability.py`` at commit 28833c0 (39 s on four
processes). It decided the rounding of the step vector q.

The first rule saturated each of the four step-vector words on its own to 24
bits. On the nearly rank-one transmit signal of the second review (one port at
1000 with 1100 on the fifth sample of each block, delta 1000) the four words of
P e are large and of opposite sign. One word clipped alone no longer cancels the
others, so each block wrote a burst into the taps. With receive noise the
residual grew beyond twice the noise for every step code above 1.

The fix shares one shift among the four words, k = max(s - 4, b - 23), where b
is the bit length of the largest scaled word. A large update keeps its
direction and is only shortened. The partition's error history and both
references were changed with it, and the vectors were regenerated.

.. list-table::
   :header-rows: 1

   * - input
     - largest stable code, per-word saturation
     - largest stable code, shared shift
   * - second-review input with receive noise (1, 8, 32 LSB)
     - 1
     - 32 (every code tried)
   * - second-review input, one residual disturbed
     - 43
     - 52
   * - tone, bit-exact model
     - 41
     - 41
   * - band-limited noise, bit-exact model
     - 63
     - 63

``MU_MAX`` stays 32 (mu = 1). The linear loop of the second-review input has
a spectral radius below 1 up to code 46 with the delta floor and up to 13
without it, so the floor of ``max R_ii >> 6`` is needed. Convergence at code 32
(``model/convergence.py``): 54.1 dB on a tone, 29.0 dB on band-limited noise
after 24,000 samples.

Not checked: the analysis runs on the reference model only. The bench checks
convergence at code 32 on two tones, since band-limited noise needs about
24,000 samples.
