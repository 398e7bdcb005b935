# Slow-track efficiency and prompt-track pass rate

These figures come from the reference model alone. Each point is one run of `model/physics.py` with tracks in every slot of the track link (12 M/s), prompt and slow tracks alternating, on the default tables of the data formats chapter. Efficiency is the fraction of slow tracks flagged slow, and the pass rate is the fraction of prompt tracks flagged slow.

Command: `python3 model/physics.py --out runs/physics.md` (72 s).

| Pile-up (clusters per region and crossing) | Left concentrator | Seed | Slow tracks | Efficiency | Efficiency, unflagged | Prompt tracks | Pass rate | Flagged incomplete | Busiest lane (hit words per crossing) | Frame and idle errors | Above no-timeout load |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0.00 | live | 1000 | 10000 | 98.9 ± 0.1 % | 98.9 ± 0.1 % | 10000 | 0 of 10000 | 0.0 % | 0.039 | 0 | 0 |
| 0.02 | live | 1001 | 10000 | 99.1 ± 0.1 % | 99.1 ± 0.1 % | 10000 | 0 of 10000 | 0.0 % | 0.065 | 0 | 0 |
| 0.05 | live | 1002 | 10000 | 99.0 ± 0.1 % | 99.0 ± 0.1 % | 10000 | 0 of 10000 | 0.0 % | 0.104 | 0 | 0 |
| 0.10 | live | 1003 | 10000 | 96.5 ± 0.2 % | 98.9 ± 0.1 % | 10000 | 0 of 10000 | 5.5 % | 0.169 | 0 | 0 |
| 0.05 | dead | 1004 | 10000 | 49.4 ± 0.5 % | 96.3 ± 0.3 % | 10000 | 0 of 10000 | 53.8 % | 0.106 | 0 | 0 |

Efficiency against velocity at 0.05 clusters per region and crossing:

| beta | Slow tracks | Efficiency |
|---|---|---|
| 0.25 to 0.34 | 1991 | 97.0 ± 0.4 % |
| 0.34 to 0.43 | 1931 | 99.8 ± 0.1 % |
| 0.43 to 0.52 | 2001 | 100.0 ± 0.0 % |
| 0.52 to 0.61 | 2056 | 100.0 ± 0.0 % |
| 0.61 to 0.70 | 2021 | 98.2 ± 0.3 % |

## Generated events

Tracks have uniform intercepts on the plane, curvature within ±1536, local angle within ±383 and dip angle within ±511. The seed pixel lies within the extrapolated window (Gaussian offsets of 1.5 pixels in u and 1 pixel in v, clipped to the window), and the cluster has 1 to 3 adjacent pixels in one row, as many as the expected span allows. The seed arrives at T0 + L / beta fine units after the start of the track's crossing, with a Gaussian resolution of 2 fine units, and TOA is read at the centre of its bin. Prompt tracks have beta = 1 and slow tracks a beta uniform in 0.25 to 0.7. Pile-up clusters are uniform in the plane and in time, Poisson per region and crossing. The front ends send 2 crossings after each crossing ends, tracks arrive 60 crossings after their crossing and the engine reads the banks 15 crossings later. The dead point has the left concentrator stopped during the lead-in for the rest of the run.

## Reading the figures

With RCUT at 180 a cluster votes for every hypothesis within RCUT / WGT fine units of its time (30 to 90 units by weight class), which is wider than the spacing of neighbouring hypotheses (0.1875 L, 30 to 58 units for L from 160 to 307), so every track's own cluster votes. The winner is then the lowest hypothesis its cluster reaches, and the slow decision compares that cluster's time with the path length. Prompt tracks fall below the multiply-and-compare cut, so the pass rate stays near zero. The remaining inefficiency sits at the lowest velocities, whose times lie beyond the last hypothesis, and at the highest, close to the cut. With the left concentrator dead, tracks that read a left region carry the incomplete flag and lose their hit, so the efficiency halves. The efficiency among unflagged tracks is that of the live board. At 0.10 the runs have no frame errors, and the flagged tracks read a crossing that its lane had not completed 75 crossings after it, because frames queue on the busiest lanes.

Not run: other table settings, dead links that return during the run, and occupancies above 0.10, where the busiest lanes approach the 0.3 words per crossing of the link.
