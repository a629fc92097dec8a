.. ============================================================================
.. release_checksums.rst  Checksums of the hand-off views
.. ============================================================================
.. Written by make release-notes (scripts/release_checksums.tcl).

The views below were built by ``make views`` from the scripts of commit
66e2096 and the layout database ``build/flow/final.odb``, whose SHA-256 is
``13348424dbed84c3dea724a864b1fe24fc5a07f89ef08c5a9dfb8a26f095a664``. Their checksums are listed below.

==============================  ==========  ================================================================
File                                 Bytes  SHA-256
==============================  ==========  ================================================================
``fse.gds``                       76801620  1525eed99c2f476d1ce6cf46d29164a51ea168f2db5bbf32752954ddb1853969
``fse.lef``                          80388  99696c44d3d54409fac4114fcc75340105a4c779330272100d38de63985d6cdc
``fse.v``                          7659565  94f0915ff125409340922bbe6e152954b77928399c0c3b424620635eb3528487
``fse_lvs.v``                     24208340  8422af0feac60dac85aaa3fce3b609237b026c4901caf57a167bc3584cb4142d
``fse_slow.spef``                 53763227  8918adbc6b1ed8e83e5054e5e9fce7e7db2f70c68d9877532f10b4e088f55214
``fse_typical.spef``              53763233  b9165727231f6a2b663cb57107d64d7dacd0c38fb818d5b9e7a451785e02979c
``fse_fast.spef``                 53763227  9734cfcb427d851a3cc6be6920a86e5eac88244166b9ce21ee747dcca703d90b
``fse_func.sdc``                    232140  003bdf50b33a2c3735a8a3052730a27635101cb7f50f914b05bbc2506fdd4f3f
``fse_shift.sdc``                   231863  f1dbe816334c043a0b6c07afa655f19d0390bc1f7f51bf79cccf049323a4b6e1
``fse_slow.lib``                   1405761  798bc5619f769e4d0392a184c9876634677a2244f790ec5a12dc507d0733e35e
``fse_typical.lib``                1408106  7aabf9e7b24bbcd82834507f707b511ef9cf48bddeccad56ed9f37bc28091fd7
``fse_fast.lib``                   1403826  06380750eb773c648628ad47ee334d0a7e5692b2191c06f661a1e71f01b33feb
``constraints/fse_common.sdc``        5654  9eaf20ce34318e71f93577e76ac88e06e51c1198ef1e773f9c69f75db91648b9
``constraints/fse_func.sdc``          1636  1552c4c4434d8ff25a3cc0a91f6d844a8a93a906ea1fe588f885f9a9f9b01c67
``constraints/fse_shift.sdc``          966  6346eedc715f9abda3289c584cc646ba7a9b08e7b412054890be17800282e1df
==============================  ==========  ================================================================
