.. ============================================================================
.. release_checksums.rst  Checksums of the hand-off views
.. ============================================================================
.. Written by make release-notes (scripts/release_checksums.tcl).

The views below were built by ``make views`` from the scripts of commit
16c5122 and the layout database ``build/eco1/flow/final.odb``, whose SHA-256 is
``e0e79e1f02f27723e318ef5bf3696c6ca0268f63e244085afc4c10bfd30e9218``. Their checksums are listed below.

==============================  ==========  ================================================================
File                                 Bytes  SHA-256
==============================  ==========  ================================================================
``fse.gds``                       76827810  3137004e596b3335e2c6546ba59ded4a9883180b6e4f2078b2f349ca3cbe4564
``fse.lef``                          80388  99696c44d3d54409fac4114fcc75340105a4c779330272100d38de63985d6cdc
``fse.v``                          7661354  c4834ddc1e4ce164c193d50a07f31f3bf63d02d1ede7e338cb86fb16c3b43f06
``fse_lvs.v``                     24210129  9a80c84556b2bfb63108a19734bc1b879783222e28e43577fd446fc665c861fc
``fse_slow.spef``                 53793276  4017a6de75e9b6be8e63c5575ec9551c2869f40a42d6f5a75c1036a0d1537df2
``fse_typical.spef``              53793282  30cc35877f39f039a8c94425b90cc0aa9e0b67c19d93411071f58a16177c2d97
``fse_fast.spef``                 53793276  8d556e6e01041d945bd92be0acbd9e326bbe0bda32aba3616c23f9432a3cd214
``fse_func.sdc``                    232140  003bdf50b33a2c3735a8a3052730a27635101cb7f50f914b05bbc2506fdd4f3f
``fse_shift.sdc``                   231863  f1dbe816334c043a0b6c07afa655f19d0390bc1f7f51bf79cccf049323a4b6e1
``fse_slow.lib``                   1405819  286b6535c2df83e37617b84fea7fdc0dccc61420160c515ecd1950b53cc87060
``fse_typical.lib``                1408127  dec8a67e163ddc62d19c396afde598032694087d58b966622026d6239527a893
``fse_fast.lib``                   1403881  19b3030f5e1a32b0bc7184acc7220407acb07dc67d45a2052d461d05c0f868b4
``constraints/fse_common.sdc``        5654  9eaf20ce34318e71f93577e76ac88e06e51c1198ef1e773f9c69f75db91648b9
``constraints/fse_func.sdc``          1636  1552c4c4434d8ff25a3cc0a91f6d844a8a93a906ea1fe588f885f9a9f9b01c67
``constraints/fse_shift.sdc``          966  6346eedc715f9abda3289c584cc646ba7a9b08e7b412054890be17800282e1df
==============================  ==========  ================================================================
