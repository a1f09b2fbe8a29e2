0df14a0efac48b5f5c7b625c0967c709149e57796311b11001621194c8dc2586  build/frc_slice/flow/results/asap7/frc_slice/base/6_final.v
485632f2a2959011de7ae5a12537a48e21c030a0e32af699db936b8929952ff1  build/frc_slice/flow/results/asap7/frc_slice/base/6_final.spef
14ea55d5239927231df01c17eaf2d46f1024f31fb6e3c1ce94d86e3b7238c5ae  build/frc_slice/flow/results/asap7/frc_slice/base/6_final.def
ea9fa65ca3f79309b73a23cb15e1e399ec68312cc8342e64f7392a8cc0737c92  build/frc_bank/flow/results/asap7/frc_bank/base/6_final.v
1d5f1ab0719d5843f3c8d58490b9a09709e159e387bdccf9f635bbc7ec9e317f  build/frc_bank/flow/results/asap7/frc_bank/base/6_final.spef
