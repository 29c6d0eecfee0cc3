set design dssm_a5
