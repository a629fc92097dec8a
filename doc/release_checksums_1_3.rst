.. ============================================================================
.. release_checksums.rst  Checksums of the hand-off views
.. ============================================================================
.. Written by make release-notes (scripts/release_checksums.tcl).

The views below were built by ``make views`` from the scripts of commit
28b857f and the layout database ``build/fse_1200/flow/final.odb``, whose SHA-256 is
``cae8b1da52304bc0a07451d4e866f3d61c4eafffc097971b05da21672984b0fe``. Their checksums are listed below.

==================================  ==========  ================================================================
File                                     Bytes  SHA-256
==================================  ==========  ================================================================
``fse.gds``                           76930666  0102c3cf27d59dcf3f9b2f571a25033971d5c351b550f17766aae4d9586824ac
``fse.lef``                              80388  99696c44d3d54409fac4114fcc75340105a4c779330272100d38de63985d6cdc
``fse.v``                              7662681  91f9500e8a9d5489b6f1b68e0c72b5cd91fe3511ff4b79b871a9e67a08343f4f
``fse_lvs.v``                         24159890  b2c286c7cb8517bc7b1dc69788222624b21a6adc9a58fa88bef9523c2e9cac39
``fse_slow.spef``                     54060759  fe0597dde41079b3b07dc75a8b9fe55e01ef9cd9fa9dd4ad0b38048f89310581
``fse_typical.spef``                  54060765  2dbeb561eb6e8b2b4f037523e794280d8c42ce5f01f477bcf061663b7a7ac002
``fse_fast.spef``                     54060759  bfc265a37224f759c4375ffa6e7f166181dd433e1a03e3cf242a61fd5c41d904
``fse_func.sdc``                        233425  238036908bc764db1fa6b91dfcc0975c8e2531a8dad6ed21011ebafa5cb62f9f
``fse_shift.sdc``                       233148  7bdad3f4ac9bbd3ef44b3868685c564f29f2d7fe25ace4c61ab426191ce64d29
``fse_slow.lib``                       1394909  0b3127a51f2ea627bb4f1edbba4edff0d3cd92f0b73d3d98509addf5f795e2c5
``fse_typical.lib``                    1397086  dafd6b2616ea4ec3d04e8fa75de314227e8f8129b3ba26422fddf579d0c10404
``fse_fast.lib``                       1398162  d78c1f166cfbb4bd092f187ad3503827ffd227ccf88609be89db7207ed595a3a
``constraints/fse_common.sdc``            5654  9eaf20ce34318e71f93577e76ac88e06e51c1198ef1e773f9c69f75db91648b9
``constraints/fse_shift.sdc``              966  6346eedc715f9abda3289c584cc646ba7a9b08e7b412054890be17800282e1df
``constraints/fse_1200_func.sdc``         1647  ff6a39cd1b1f71e607d4870d2cb1da17825dcb7534c2f5dd577242bfcd74da01
``constraints/fse_1200_shift.sdc``         420  d3f96205df80d433f06522f506c3d7a032388356b321a22d6f26250797e2df4b
==================================  ==========  ================================================================
