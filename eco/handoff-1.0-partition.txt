# release 1.0 (commit 69f4dcb, run 014): the partition's hand-off files as its manifest lists them; release 1.1
# hands over the same files, its parasitics file with the released file's extraction date
date cwd_partition/cwd_partition.spef "03:45:57 Saturday December 26, 2026"
025ee715ac271ec33c1010c491ce8ece60ae9b343c7e884453d0d4773acb4fd8    41428014  cwd_partition/cwd_partition.gds
5c11ec428cb16dea00309100a781024a1c49c2fba52652b9c9e89f9c9635dfb3     1404806  cwd_partition/cwd_partition.lef
1d29791ee4ad7e2b1328373ef0bec0cede8582e899b6785b357c46196d24f984    33114129  cwd_partition/cwd_partition.spef
a43017e2a2a1ab26aa525fc68220f1e933051394665067ba161b7626967ed0e4     2192558  cwd_partition/cwd_partition.v
86ac9167e1afbde9d61a5a82db13ae9729ac832acd29205fc08fecf674f0bb1d        1622  cwd_partition/cwd_partition_bist_ff.sdc
ea0b3f1fcdb544559916f9f02df99372879db7e1a70c359a9c706aa738e3bf7a        1627  cwd_partition/cwd_partition_bist_ss.sdc
769592e009c2df61535f7e7fc4feea35ec6e522cd326058a3652904043576cea        1644  cwd_partition/cwd_partition_bist_tt.sdc
279ed4c47605b8a6c6732de24ade9149a613ec9772b2acd031eb5439530a1175      218403  cwd_partition/cwd_partition_ff.lib
a6e1c671757b7247de09d82bc65d971daad54af88314ee8f5891cb6520edb679        1590  cwd_partition/cwd_partition_func_ff.sdc
cbf6759ff7a15ccce1aa85710ca8df4f00e793709c90300760e97d8fa9262362        1595  cwd_partition/cwd_partition_func_ss.sdc
bce62ef45cab7e4b53f3580a85d6b6e61f0f5db1bae623e8bb9249dffaa1aac8        1612  cwd_partition/cwd_partition_func_tt.sdc
c1e6281e0a5d957ca4b972fd957eba8f837e5056e15fb288a094ac2d4f8f11f7        5384  cwd_partition/cwd_partition_pins.csv
d16d9a0c656fc805961811665875d1b2a9a49a371c0554e812b4b7fa4b946d28        1612  cwd_partition/cwd_partition_shift_ff.sdc
9e0eebe544cebdff7751573b99ac97bea3dbbd2f1c772372180e3eddbade6b68        1617  cwd_partition/cwd_partition_shift_ss.sdc
25c0951dfe8a92703b44b95397214f4f26e723ed2714273650091f5e352b8734        1634  cwd_partition/cwd_partition_shift_tt.sdc
d04c38e205f0fe0a543a841061df90761a7e59833ab3c12d4c409afc8a41b755      219414  cwd_partition/cwd_partition_ss.lib
36440f66227895a4fca501d7db527bf6f3dda5008d3d29e9daa62444b1bb0ffd      223198  cwd_partition/cwd_partition_tt.lib
