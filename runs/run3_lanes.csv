lane,corner,setup_slack_ps,hold_slack_ps,clock_spread_ps
A0,SS,410.6,68.7,0.2
A0,FF,405.4,101.0,0.2
A1,SS,417.7,67.6,0.7
A1,FF,409.2,100.5,0.9
A2,SS,423.3,68.1,0.3
A2,FF,411.4,100.7,0.3
A3,SS,422.7,68.8,0.2
A3,FF,410.8,101.6,0.3
A4,SS,425.7,66.1,0.7
A4,FF,412.1,100.6,0.8
A5,SS,407.8,71.0,0.4
A5,FF,403.1,103.1,0.5
A6,SS,401.8,71.3,0.4
A6,FF,401.0,102.9,0.5
A7,SS,392.5,66.9,0.9
A7,FF,398.0,100.1,1.0
A8,SS,388.9,67.6,0.8
A8,FF,395.1,100.1,0.9
A9,SS,374.2,93.3,0.5
A9,FF,387.3,114.0,0.6
B0,SS,403.4,58.7,0.7
B0,FF,403.0,94.4,0.9
B1,SS,401.9,60.0,0.5
B1,FF,403.2,95.5,0.6
B2,SS,414.5,60.7,0.8
B2,FF,408.3,96.2,0.9
B3,SS,412.5,64.5,0.1
B3,FF,406.5,99.2,0.2
B4,SS,419.7,63.0,0.6
B4,FF,409.8,99.0,0.7
B5,SS,425.9,66.0,0.3
B5,FF,411.3,101.3,0.4
B6,SS,427.9,64.1,0.8
B6,FF,412.9,99.3,0.9
B7,SS,429.1,64.0,0.6
B7,FF,413.8,99.0,0.7
B8,SS,422.4,63.7,0.2
B8,FF,410.3,98.9,0.3
B9,SS,423.1,62.7,0.9
B9,FF,410.9,98.2,1.1
Avalid,SS,305.9,164.3,
Avalid,FF,355.3,145.0,
Bvalid,SS,347.5,126.7,
Bvalid,FF,377.3,126.6,
