.. ============================================================================
.. release_checksums.rst  Checksums of the hand-off views
.. ============================================================================
.. Written by make release-notes (scripts/release_checksums.tcl).

The views below were built by ``make views`` from the scripts of commit
a37eb61 and the layout database ``build/fse_lanes2/flow/final.odb``, whose SHA-256 is
``8487ff403d1cb36e03f2261ad96570e9610e322fcf142ec76a814c0860c0d20a``. Their checksums are listed below.

==============================  ==========  ================================================================
File                                 Bytes  SHA-256
==============================  ==========  ================================================================
``fse.gds``                       63513626  d94e297a8da7860a16e06830076fb432b2d168526d0ef9d06de787ba07f88f98
``fse.lef``                          79701  237c7f320b2e86dcf8268361ce1018cd448b140c507bab199f1f4f3ef6dc49ea
``fse.v``                          6259619  35ff0d543f8ab5070cce990708a94d74f1ffc70507e91849b6e0f0025ece8ba3
``fse_lvs.v``                     20394383  e856a88afdb61f0f37e6a55fd0a0947807fcef23c4937352676c74f3fa798653
``fse_slow.spef``                 42227412  ea8a952ec70762ec65ab41cf7738da12dbd8c144075ab9dcfb349dfdfaebfb38
``fse_typical.spef``              42227418  efc0943cb03607d45785f822af2497c15000aaf9b88e3abf2f47c5de196e81a1
``fse_fast.spef``                 42227412  12528c0f6c6651aab5f8f8347e73d06f9049a733f1a9ba41e23629eb3928633b
``fse_func.sdc``                    238940  9c1b837f269b1d2fec75feec3ff03358b9940930f3ba83c14350a0211527ebb2
``fse_shift.sdc``                   238663  9f308428ba6382c9ed7cf2865488609272da67aa651fe8eee50a77a92a0627e7
``fse_slow.lib``                   1401772  91cf4eaca3ce3028a9176d1379d0a9fa2edea855654b35208775ec388bdd4337
``fse_typical.lib``                1376022  7ed7af27c92963bffd665c964805b9d248a235a7c71068ab37cc261ff7867bbf
``fse_fast.lib``                   1395496  da8b93c8305f4ee5eed7112e0e7e22f6f0a86a447510d8b6d1e2ee2b70c8fb2d
``constraints/fse_common.sdc``        5654  9eaf20ce34318e71f93577e76ac88e06e51c1198ef1e773f9c69f75db91648b9
``constraints/fse_func.sdc``          1636  1552c4c4434d8ff25a3cc0a91f6d844a8a93a906ea1fe588f885f9a9f9b01c67
``constraints/fse_shift.sdc``          966  6346eedc715f9abda3289c584cc646ba7a9b08e7b412054890be17800282e1df
==============================  ==========  ================================================================
