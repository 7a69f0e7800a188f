read_db $::env(RESULTS_DIR)/6_final.odb

file mkdir $::env(WORK_HOME)/pictures
save_image -width 1200 $::env(WORK_HOME)/pictures/fbrx_routed.png
