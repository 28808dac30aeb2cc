# Reference model

The model in `apec_model.py` follows the echo canceller one pass at a time and is bit-exact to the RTL at the residual stream and at the taps. Each accepted sample word is one pass. Cycle timing is not modelled, so the model gives the same results for every legal interleaving of the two streams, as long as you give it the same pairing.

You feed it the transmit stream in order (sample words and configuration words with their `tuser` and `tlast` bits) and, for every sample word, the receive entry that the core pairs with it. It returns every residual word with its flag. After every pass you can read the taps, and after every job you can read the lags, the regularised matrix, P, s and the step vectors.

## Using the model

Run a stored case and compare it with its expected residuals:

```
python3 model/apec_model.py tests/cases/workload
python3 model/apec_model.py tests/cases/delta_zero --jobs
```

`--print` lists every residual and `--jobs` lists every solver job. The command exits with 1 when a residual differs.

From Python, create an `ApecModel` and call `config_word(tdata, tlast)` and `sample(tdata, pairing, rx)`, or pass a whole stream to `run()`. A stream item equal to `CORE_RESET` performs a core reset. The pairing of a sample word is one of the following.

| pairing | meaning | d used | res_tuser |
|---|---|---|---|
| `sample` | a receive sample from the FIFO | receive word | 0 |
| `lost` | a lost entry from the FIFO | 0 | 1 |
| `inactive` | no receive sample, `rx_active` low | 0 | 1 |
| `restart` | first sample after a FIFO flush | receive word | 1 |

`ApecModel(strict=True)` raises an assertion when a pivot falls below `PIVOT_MIN` (128), because the reciprocal clamps below that value. Every saturation in the solver, the step vector, the taps and the residual is counted, and the solver saturations are logged with the job and the operation. `summary()` prints the counts and the smallest pivot.

`MU_MAX` is a constant at the top of `apec_model.py` and must equal `MU_MAX` in `apec_pkg`. Regenerate the vectors whenever it changes, because `workload`, `config_positions` and `delta_zero` send step codes above it.

## Test vectors

`make_vectors.py` writes the testbench cases into `tests/cases/`. Every file starts with a comment line naming its generator and case, which `$readmemh` skips.

| file | one line per | content | digits |
|---|---|---|---|
| `NAME_tx.hex` | transmit word | {tuser, tlast, tdata[35:0]} | 10 |
| `NAME_rx.hex` | receive sample | rx_tdata[47:0] | 12 |
| `NAME_res.hex` | residual | {res_tuser, res_tdata[63:0]} | 17 |
| `NAME_len.hex` | count | transmit words, receive samples, residuals (three lines) | 8 |

The pairing is fixed. The testbench starts the transmit stream only after its first receive sample has entered the design, the k-th sample word pairs with the k-th receive sample, and no sample is lost.

| case | samples | stimulus |
|---|---|---|
| `workload` | 200 | echo of three band-limited transmit signals through a random path, 1 LSB noise, step 16 (stored as `MU_MAX`), delta 2000 |
| `config_positions` | 296 | a tap clear at each block position, a step-size word staged one block earlier and committed with it, then adaptation off with a clear |
| `delta_zero` | 120 | delta 0 (stored as 16) with silent, constant and alternating transmit |
| `converge` | 400 | three-phase tone, step `MU_MAX` |

In `config_positions` each round takes four blocks (clear, skipped, two updates), so every clear and every step-size word arrives while an UPDATE window is running. One packet commits on a word to an unused address, and one follows its clear request with a clear word of value 0. From residual 291 on, every residual equals 16 d.

## Checks and analyses

`self_check.py` checks that P times A' is within 0.02 of the identity for random, constant, alternating, tone, silent and band-limited regressors, that no pivot falls below 128, the staging and clamp rules, that a clear with adaptation off leaves 16 d in the residual, that the stored vectors match the model, and that the residual falls at least 10 dB on the workload signals and 40 dB on the tone.

`convergence.py` runs the tone (4,000 samples) and band-limited noise (24,000 samples) at `MU_MAX` through a random 128-tap path per port pair and prints the residual level and the echo return loss enhancement (ERLE) per reporting block.

| input | 20 dB ERLE reached | final ERLE |
|---|---|---|
| tone | 400 samples | 56.9 dB |
| band-limited noise | 10,000 samples | 28.0 dB |

`stability.py` finds the largest stable step code. It uses the linear loop in real arithmetic (the spectral radius over one block of the periodic input, and the growth of an excited tap error for a tone) and the bit-exact model on the same inputs, with and without the delta floor. It then runs the bit-exact model from a core reset on tones of different frequencies on the three transmit ports, 12 harmonic sets and 84 sets from a frequency grid, at codes 1 to 20, 24, 28 and 32, where a code must leave at most 3 LSB after 6,000 samples. A further 16 sets (low harmonic sets, closely spaced tones, one tone on all three ports, and five echo paths) run for 24,000 samples at codes 1 to 13, 16, 24 and 32, and there a code must leave a residual that settles or falls. It takes about 20 minutes on three processes.

## Stability of the delayed update

The step-size case drives one transmit port with 1000, raised to 1100 on the fifth sample of every block, and the others with 0, at delta 1000. The floor raises delta to 2,052,500. The linear loop is stable up to code 46 with the floor and only up to code 13 without it, and the bit-exact model without the floor oscillates at full scale for every code (smallest pivot 107). With the floor, a single receive error of 1, 16 or 256 LSB dies out for every code up to 52.

Receive noise shows a second limit when each step vector word saturates on its own. With this nearly rank-one input the four words of g are large and of opposite sign. A clipped word no longer cancels the others, so every block writes a burst into the taps.

| step vector | largest code with the residual at most twice the receive noise (1, 8 and 32 LSB) |
|---|---|
| each word saturated on its own | 1 |
| one exponent for all four words (as specified) | 12, every code tried |
| floor shift 2 | 12, every code tried |

With one exponent for all four words (the shift becomes the larger of s - 4 and the amount that brings the largest word into 24 bits), the tone and band-limited noise converge as fast as with the current rule. The tone and noise inputs themselves are stable up to code 41 and 63 in the bit-exact model, and the tone's linear loop up to code 45.

Tones of different frequencies on the three transmit ports set the bound. Each set drives port p with round(1000 sin(w_p n + 0.7 p)) from a core reset, through `echo_path(numpy.random.default_rng(7), gain=0.3)` with 1 LSB of receive noise. A code is stable on a set when the worst receive port's residual over the last 1,000 of 6,000 samples is at most 3 LSB (24,000 samples for code 1 and 12,000 for codes 2 and 3, which converge more slowly).

| input | sets | largest code with every code up to it stable | first unstable code |
|---|---|---|---|
| f0, 2 f0, 3 f0 with f0 from 0.01 to 1.0 rad/sample | 12 | 12 | 13, at f0 = 0.01 |
| three tones from 0.03, 0.1, 0.4, 0.8, 1.2, 1.6, 2.0, 2.4 and 3.1 rad/sample | 84 | 18 | 19, at 0.03, 0.1 and 2.0 |

`MU_MAX` is therefore 12. The first code at which any set ends above a tenth of its echo is 28. The set at 0.8, 1.6 and 2.4 rad/sample leaves 1.5 LSB at code 20 and 472 LSB at code 32.
