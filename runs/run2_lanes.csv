lane,corner,setup_slack_ps,hold_slack_ps,clock_spread_ps
A0,SS,413.0,67.5,0.2
A0,FF,406.9,100.3,0.2
A1,SS,413.1,67.9,1.0
A1,FF,407.0,100.0,1.2
A2,SS,424.2,67.8,0.4
A2,FF,411.8,100.6,0.4
A3,SS,424.5,68.6,0.2
A3,FF,411.7,101.4,0.3
A4,SS,426.0,65.7,0.7
A4,FF,412.3,100.4,0.8
A5,SS,415.7,70.5,0.3
A5,FF,407.1,102.8,0.3
A6,SS,411.7,67.9,1.0
A6,FF,406.2,100.4,1.1
A7,SS,404.8,68.2,0.5
A7,FF,402.8,100.6,0.5
A8,SS,398.6,66.4,1.0
A8,FF,401.2,98.8,1.1
A9,SS,381.0,83.5,0.8
A9,FF,392.4,108.5,1.0
B0,SS,383.8,59.6,0.9
B0,FF,393.9,95.3,1.0
B1,SS,394.5,59.0,0.4
B1,FF,398.6,95.4,0.4
B2,SS,429.5,59.5,0.4
B2,FF,415.2,95.9,0.5
B3,SS,417.8,63.6,0.6
B3,FF,409.0,98.6,0.7
B4,SS,421.2,58.5,1.7
B4,FF,410.0,96.6,1.8
B5,SS,428.1,64.5,0.5
B5,FF,412.4,100.5,0.6
B6,SS,430.4,62.4,0.2
B6,FF,414.6,98.3,0.3
B7,SS,431.6,60.1,0.6
B7,FF,415.4,96.7,0.7
B8,SS,427.8,60.4,0.4
B8,FF,413.9,96.5,0.5
B9,SS,399.6,60.9,0.4
B9,FF,400.0,96.6,0.4
Avalid,SS,331.7,131.8,
Avalid,FF,369.1,134.1,
Bvalid,SS,349.0,122.1,
Bvalid,FF,374.6,130.0,
