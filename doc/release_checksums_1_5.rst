.. ============================================================================
.. release_checksums.rst  Checksums of the hand-off views
.. ============================================================================
.. Written by make release-notes (scripts/release_checksums.tcl).

The views below were built by ``make views`` from the scripts of commit
b172a67 with uncommitted changes and the layout database ``build/fse_lp/flow/final.odb``, whose SHA-256 is
``51cc3ca03a04c49ddc4d69ec29f8afbf3ad4871f08d2d035d0bcd92479bfe2f8``. Their checksums are listed below.

==============================  ==========  ================================================================
File                                 Bytes  SHA-256
==============================  ==========  ================================================================
``fse.gds``                       77056774  6aca5f6bbb6e24c2f0e5a639831098f5fefad214710993138e58ab81ab2c4560
``fse.lef``                          80388  99696c44d3d54409fac4114fcc75340105a4c779330272100d38de63985d6cdc
``fse.v``                          7676633  232939acff9fecdbc5ed99b0ffe93606b42365a476cba7782a10c0e6cc62dd3e
``fse_lvs.v``                     24197460  6bc98c2789230e429d169a886174a1a9bb526c05accafbe5069125d356a9d8e8
``fse_slow.spef``                 54375997  2b2eea52cb9749598c93e76106e31bcae6ef232d9c2a57af14004d36549b5b18
``fse_typical.spef``              54376003  30ebcf804902b2434ab63c068262f8b8079653ffcd6359ab448a813e3aefc138
``fse_fast.spef``                 54375997  c5996f11a4047e04870b4dff60e12cd7caa02a35d7de742b15c1b9ab9e65ae85
``fse_func.sdc``                    241332  7ec3f6e0d9a04ad1b3ffa27686706c7bd7acd73273ab0ca33f1198a9fa2e5bf1
``fse_shift.sdc``                   241055  e8c353b8e22b98ddf2c3806223b7b44f6981d37f15e0bc9af09dfba72445747e
``fse_slow.lib``                   1424777  c758d3eb879fb7aec9ddb0131415b533df5275f339244a923fc73286f1a59d5d
``fse_typical.lib``                1403638  5164397df70b2fa1f1e58c7232e31b45773a940abce2dac4d4d8fa12c65b7ebf
``fse_fast.lib``                   1418625  4076c8cf5571f96d62da5ce03015dc9860585d065319449f0e8d1067267cd14a
``constraints/fse_common.sdc``        5654  9eaf20ce34318e71f93577e76ac88e06e51c1198ef1e773f9c69f75db91648b9
``constraints/fse_func.sdc``          1636  1552c4c4434d8ff25a3cc0a91f6d844a8a93a906ea1fe588f885f9a9f9b01c67
``constraints/fse_shift.sdc``          966  6346eedc715f9abda3289c584cc646ba7a9b08e7b412054890be17800282e1df
==============================  ==========  ================================================================
