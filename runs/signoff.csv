name,figure,value
leduc_ulu,cell_area_um2,16349.2
leduc_ulu,core_area_um2,88835.9
leduc_ulu,die_area_um2,90155.1
leduc_ulu,hold_slack_ns,0.004733
leduc_ulu,period_ns,0.714
leduc_ulu,setup_slack_ns,-0.005337
leduc_ulu,synth_cells,77759
