Hand-off 2
==========

The hand-off set built from a clean clone of commit 76ab576, after that
clone had built both levels from synthesis to GDS and views with
``make -k signoff-bank signoff-slice project-checks``. The set was then
built with ``make -k -j3 handoff`` (exit 0), three sessions at a time.
Nothing of the set came from an earlier build.

.. code-block:: text

   git clone ... && cd ... && ln -s <empty folder> build
   make -k signoff-bank signoff-slice project-checks
   make -k -j3 handoff

Constraints of one mode against the project's constraints, each level timed
on the set's files alone by the open OpenROAD:

.. code-block:: text

   level     mode  corner check WNS project WNS hand-off   diff failing project failing hand-off ports diff  timed inputs  result
   frc_bank  func  slow   setup       95.77        95.77   0.00               0                0       0.42         11032  PASS
   frc_bank  func  fast   hold        13.90        13.90   0.00               0                0       0.16         11032  PASS
   frc_bank  bist  slow   setup       95.77        95.77   0.00               0                0       0.42         11032  PASS
   frc_bank  bist  fast   hold        13.90        13.90   0.00               0                0       0.16         11032  PASS
   frc_bank  shift slow   setup      693.55       694.13   0.58               0                0       0.59         16153  PASS
   frc_bank  shift fast   hold        13.90        13.90   0.00               0                0       0.31         16153  PASS
   frc_slice func  slow   setup       15.34        15.34   0.00               0                0       0.06         15245  PASS
   frc_slice func  fast   hold        12.28        11.78   0.50               0                0       0.50         15245  PASS
   frc_slice bist  slow   setup       15.34        15.34   0.00               0                0       0.06         15245  PASS
   frc_slice bist  fast   hold        12.28        11.78   0.50               0                0       0.50         15245  PASS
   frc_slice shift slow   setup     3305.32      3305.70   0.38               0                0       0.38         22066  PASS
   frc_slice shift fast   hold        12.28        11.92   0.36               0                0       0.36         22066  PASS

Manifest (``build/handoff/manifest.txt``), every file of the set with its
size and checksum:

.. code-block:: text

          bytes  sha256                                                            file
            573  dc7c150cd964a2907b27d905cbcca30025477c3523f77aea321641c670db877c  flat_timing.rpt
       52231606  60f6dee8efb9cd9fababe5dc8e69bdad921e92c0504fcc174de932ba0bdab404  frc_bank/frc_bank.gds
         115817  0e76cdaf26ed04c191ca774bd18390f61b999172c8b4d7956a788f43c47c8618  frc_bank/frc_bank.lef
       53916897  54a62fac50f6a82072c173b6025f6260ccdb907de89fd96c25fdddf8114fb873  frc_bank/frc_bank.spef
        3902482  47dc56fb82be7105bd85dc1812f750c6dcf8506f0a0a0c065d932f9b7f2a6c55  frc_bank/frc_bank.v
         182181  bca46ceda535919bb38f40594c2e2cb6a67d0cef879342dd857103ce0ea151f3  frc_bank/frc_bank_bist.sdc
        1177300  fb106901eafa87a533d0ea6bf687663b50b48418fa2b7275459629ec4c4d022d  frc_bank/frc_bank_fast.lib
         182181  1fcec7079efca6373e092d49cec1c31fb0ccc010ffba50a1ab5bf2f98309c2c2  frc_bank/frc_bank_func.sdc
         183423  0ec9c1d52bf831a86f3a7958bed17fffd36855eed9b255c07b7b5a642cff7999  frc_bank/frc_bank_shift.sdc
        1208577  31eedf6735e20285f92a9754838b222f4c535b4d95f12a81a0125a6c626327bd  frc_bank/frc_bank_slow.lib
        1228203  375dedfae4af6a1ba6a02311671ec81bb09bc24e1b2bc15a273288e2834a943e  frc_bank/frc_bank_typical.lib
      115344302  516af77e2f472e8d6d734f804ef31b30aaf52dec4a656afe57694d4dd84adf52  frc_slice.gds
         137017  6c58dbf121a75ce5be12e77f92c544252100ebd2adc35134241f4c66a3f6a5a0  frc_slice/frc_slice.lef
       70666423  289f2fe71934319f6ba46b7658dabee2ba8943436d7930cbc45dffaa521e82c6  frc_slice/frc_slice.spef
        4691228  a04c91cde386e46a6ca1f03fb68002dd2198c8e203aea63ebb54b70260d96e61  frc_slice/frc_slice.v
         360600  98610ec8b5cda661bb876dae39e08edb0c05573aa7d8d895c362b89119c434aa  frc_slice/frc_slice_bist.sdc
        1980193  3e9d2e18eec4a9653b004d96e655992633a55ce3258682676245641f1a166743  frc_slice/frc_slice_fast.lib
         360600  b40d084686039a1fa3ec874de7dfe9edbd623801e4873088b852042364d6e54b  frc_slice/frc_slice_func.sdc
         358934  2e4092976b97e770881cb6c35f0dd8e41009c91ff45ae79b3595162061a5b3a9  frc_slice/frc_slice_shift.sdc
        2071188  d4fb68b03c78d9d6d6142e4fe1d300029d637d7840cdfc660f013d77d10796d3  frc_slice/frc_slice_slow.lib
        2044146  3cb466e33b16182d3725aeabfa80fceca82e6f530e9ca8f5891d3aedb125c650  frc_slice/frc_slice_typical.lib
           1895  b3b14f84b0782550dcb2197b966f07b083ae0993f3a7954cf13f3b680e50aabf  sdc_comparison.rpt

The four SRAMs are the only empty cells in ``frc_slice.gds``, since the kit
has no layout for them, and the ``frc_bank`` cell in it equals the bank's own
GDS. The comparison judges only the difference between the two constraint sets.
Its slice setup slack (+15.3 ps) is not the sign-off figure of the same
layout (+27.3 ps), and the cause of that gap was not looked into.

Not checked: the typical corner, recovery and removal, and any timer other
than the open OpenROAD.
