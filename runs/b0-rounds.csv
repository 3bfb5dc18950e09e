round,a0_run,setup_wns_ps,setup_tns_ps,hold_func_ff_ps,hold_shift_ff_ps,added,resized,moved,removed,vt_swapped,touched_round,touched_total,budget_share_pct,slvt_share_pct,source
1,a0-7,11.3,0.0,-20.6,n/a,0,0,0,0,2,2,2,0.03,1.05,round1_figures.txt (the round's own timing of A0's extracted wires at 943 ps)
1,a0-8,12.6,0.0,1.4,n/a,0,0,0,0,4,4,4,0.07,1.06,round1_figures.txt (the round's own timing of A0's extracted wires at 943 ps); hold in both modes passes in b0-2's sign-off slack
1,a0-10,12.0,0.0,4.7,n/a,0,0,0,0,5,5,5,0.08,1.12,round1_figures.txt (the round's own timing of A0's extracted wires at 943 ps); the shift-mode hold of b0-3's sign-off run was not kept
1,a0-11,12.0,0.0,4.7,4.8,0,0,0,0,5,5,5,0.08,1.12,round1_figures.txt of the release build (runs/release-1); hold in shift mode at FF from its sign-off slack
1,a0-15,9.5,0.0,0.7,n/a,0,0,0,0,31,31,31,0.51,1.12,round1_figures.txt (the round's own timing of A0's extracted wires at 943 ps)
1,a0-16,10.3,0.0,2.5,n/a,0,0,0,0,6,6,6,0.10,1.10,round1_figures.txt (the round's own timing of A0's extracted wires at 943 ps)
1,a0-18,10.3,0.0,5.9,n/a,0,0,0,0,34,34,34,0.56,1.13,round1_figures.txt (the round's own timing of A0's extracted wires at 943 ps)
1,a0-19,10.5,0.0,2.0,n/a,0,0,0,0,42,42,42,0.68,1.14,round1_figures.txt (the round's own timing of A0's extracted wires at 943 ps)
1,a0-20,10.0,0.0,9.7,n/a,0,0,0,0,46,46,46,0.75,1.13,round1_figures.txt (the round's own timing of A0's extracted wires at 943 ps)
