.. ============================================================================
.. release_checksums.rst  Checksums of the hand-off views
.. ============================================================================
.. Written by make release-notes (scripts/release_checksums.tcl).

The views below were built by ``make views`` from the scripts of commit
afe2155 and the layout database ``build/fse_lp/flow/final.odb``, whose SHA-256 is
``7158e3a7a64fc0944f5131b4650922d29883854388d97f34ab72c0c11c64cd66``. Their checksums are listed below.

==============================  ==========  ================================================================
File                                 Bytes  SHA-256
==============================  ==========  ================================================================
``fse.gds``                       77241624  47768546a1345df6282c9189157826fa94d7f270bcd49eea0922ad5b39711a39
``fse.lef``                          80388  99696c44d3d54409fac4114fcc75340105a4c779330272100d38de63985d6cdc
``fse.v``                          7705149  9444889477d79a325510dac51275ade49486e6781d36194492419913ecd1243d
``fse_lvs.v``                     24183792  a1bae45a729a4c3584d00f676d7504e60199c4f2513c28e98c162339e6a32e39
``fse_slow.spef``                 54322801  b94b4b8d2044f8a01a7c434874833a65fe3febd782a7e526b0bae80f479a511e
``fse_typical.spef``              54322807  6206760ff7a6ec97147b8cb91c68ce7dd2195d8aa4541c5080fb02a134a04bd3
``fse_fast.spef``                 54322801  2e1bdd705feaf18f108138486b9d097149fdee346fcd95c658389952c010657a
``fse_func.sdc``                    253452  093fbb8ccdb55d003c66bf9710f5f4dbd06e41d10a8889a338f46491ad0be648
``fse_shift.sdc``                   253175  dd07fc62c9e0a7aee79b234e274eb7c593583263e362f4d00f2eafe7b76f531a
``fse_slow.lib``                   1408552  adceefecc8c0330ac350abea9c1f910554fba46ba778c9d7fe608e0d3736639d
``fse_typical.lib``                1406927  af6daf3dd1f440f96ee693cc6b4450b8e8a85fb0b670eee9f510086c2c4c5fd8
``fse_fast.lib``                   1404984  f2fe79627d6f70ace50a10e4622f630fbbeb1917b5e55f9d3cee02bd6cef5e56
``constraints/fse_common.sdc``        5654  9eaf20ce34318e71f93577e76ac88e06e51c1198ef1e773f9c69f75db91648b9
``constraints/fse_func.sdc``          1636  1552c4c4434d8ff25a3cc0a91f6d844a8a93a906ea1fe588f885f9a9f9b01c67
``constraints/fse_shift.sdc``          966  6346eedc715f9abda3289c584cc646ba7a9b08e7b412054890be17800282e1df
==============================  ==========  ================================================================
