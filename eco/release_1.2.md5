2c876a8ee4f9f1110cbc4622bd96bfee  build/mizar_sdp/7_eco2.def of run R25, the clean-checkout run of release 1.2 (commit 77d2c23, released as 6c6f95a)
