952909ed20c296e53dfa1cca1e6f794f  build/mizar_sdp/6_eco.def of run R17, the clean-checkout run of release 1.1 (commit a2be4b3, released as 29a6bc4)
