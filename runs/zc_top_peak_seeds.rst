Peak rate over seeds
====================

The ``peak`` run sends every 32nd quad of a slice to a random one of the
sixteen positions of the slice's next unused tile, so its rate depends on the
seed. We ran it at the seeds 1 to 8 (``+seed=N``) on the RTL of commit
f1bce06, in the simulator of the sign-off command's bench check (its compiled
bench from the sixth whole top run) and in our own simulator, with the same
testbench and the clock at 0.888 ns. Every run passed its checks.

.. list-table:: Quads per 1,000 clocks, and request and response beats per clock
   :header-rows: 1
   :widths: 10 30 30

   * - Seed
     - Sign-off command's simulator
     - Our simulator
   * - 1 (default)
     - 7,100, 1.772, 1.782
     - 7,030, 1.749, 1.760
   * - 2
     - 6,955, 1.743, 1.761
     - 7,031, 1.762, 1.772
   * - 3
     - 7,103, 1.770, 1.778
     - 7,121, 1.775, 1.780
   * - 4
     - 7,070, 1.771, 1.777
     - 7,091, 1.761, 1.772
   * - 5
     - 7,104, 1.767, 1.773
     - 6,863, 1.721, 1.737
   * - 6
     - 7,113, 1.776, 1.780
     - 7,097, 1.761, 1.765
   * - 7
     - 7,066, 1.763, 1.769
     - 7,088, 1.767, 1.771
   * - 8
     - 7,039, 1.755, 1.766
     - 7,081, 1.767, 1.775

The two simulators draw different random streams from the same seed, so
seed 1 gives 7,100 in one and 7,030 in the other. Over all sixteen runs the
rate ranged from 6,863 to 7,121 quads per 1,000 clocks. The specification's
figure of 7,100 is the sign-off command's run at the default seed, and the
range is now stated beside it. Other choices of the unused tiles, such as
random tiles of the whole surface, were not run.
