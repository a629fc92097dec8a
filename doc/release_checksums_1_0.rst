.. ============================================================================
.. release_checksums_1_0.rst  Checksums of the release 1.0 views
.. ============================================================================
.. Written by make release-notes (scripts/release_checksums.tcl) for release
.. 1.0, and kept with only this banner changed.

The views below were built by ``make views`` from the scripts of commit
e85530c and the layout database ``build/flow/final.odb``, whose SHA-256 is
``1f0787b9b4b55da7a09d720ffb230522f6e8754031b2d814c48f55e9f4df8042``. Their checksums are listed below.

==============================  ==========  ================================================================
File                                 Bytes  SHA-256
==============================  ==========  ================================================================
``fse.gds``                       76634708  aeaa11ee54ad5dd62ae38836df3eb04deeec97fceba9921021a5f22fed51e6d5
``fse.lef``                          80388  99696c44d3d54409fac4114fcc75340105a4c779330272100d38de63985d6cdc
``fse.v``                          7581630  799ced26847bd84ee91d7c26c75c14c3e9cb6e5c21c31b3c0018736c7411da5f
``fse_lvs.v``                     24352561  3cd7083dc640da7be74392a656d300de43b6c5dcef9773377e966fbfb2a40f68
``fse_slow.spef``                 52684565  1957ab401c59d9041a6d112ba1d76d3595b85aac730081ddc8465e9b7d6749dd
``fse_typical.spef``              52684571  d5954b9ad20fc0b0a3372261e6e31a82939bc04d31a37f68bec1269d080a72f4
``fse_fast.spef``                 52684565  3227a360a82b17947ae2205b1783d2f6632699debfbe5dd5b4b196430adb85ac
``fse_func.sdc``                    239323  0e9db884094859a929fa348120a63cbb8569eaa4617aa5cd12760b3ad308f951
``fse_shift.sdc``                   239046  9edc8ab31e4cb68e939bde3beff9428960384a0d1af1c1ea8b00e95ad28b5c0a
``fse_slow.lib``                   1397354  f0a3b569316879e3c7e2331ae4ad3ce4fc3267d4fb49c064ee413e27d5daeacf
``fse_typical.lib``                1384377  7fd643e93676322db6a611a5802988e6c3ad354fd4bf14e7745bead51205fdd2
``fse_fast.lib``                   1392004  6a354ecaa485abd893fec8b7f38b3be3196477b10300d5c81a7bb80473c69988
``constraints/fse_common.sdc``        5549  c88c85bdb31ff5dab6e63e97e759dc8b27e0dad992e099eae3ab8c327ba2094a
``constraints/fse_func.sdc``          1636  1552c4c4434d8ff25a3cc0a91f6d844a8a93a906ea1fe588f885f9a9f9b01c67
``constraints/fse_shift.sdc``          966  6346eedc715f9abda3289c584cc646ba7a9b08e7b412054890be17800282e1df
==============================  ==========  ================================================================
