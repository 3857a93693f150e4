lane,corner,setup_slack_ps,hold_slack_ps,clock_spread_ps
A0,SS,428.2,53.0,1.4
A0,FF,415.2,91.8,1.6
A1,SS,425.4,54.7,0.3
A1,FF,413.1,93.4,0.3
A2,SS,424.0,55.3,0.4
A2,FF,412.1,94.3,0.4
A3,SS,426.9,55.9,0.5
A3,FF,413.9,94.6,0.5
A4,SS,424.0,58.5,0.5
A4,FF,411.6,97.2,0.5
A5,SS,423.4,58.6,0.5
A5,FF,411.7,96.9,0.5
A6,SS,425.8,56.9,1.0
A6,FF,413.5,95.1,1.0
A7,SS,428.8,54.3,0.5
A7,FF,415.7,93.1,0.5
A8,SS,428.4,55.6,0.3
A8,FF,415.9,93.3,0.3
A9,SS,430.9,51.0,0.7
A9,FF,417.9,90.1,0.8
B0,SS,427.5,54.6,0.9
B0,FF,415.9,92.2,1.0
B1,SS,425.0,58.8,0.2
B1,FF,414.2,95.2,0.2
B2,SS,422.4,59.4,0.2
B2,FF,412.8,96.0,0.2
B3,SS,421.0,60.2,0.3
B3,FF,411.6,96.8,0.3
B4,SS,419.0,59.5,0.3
B4,FF,409.3,97.4,0.3
B5,SS,422.9,61.1,0.4
B5,FF,411.5,98.2,0.4
B6,SS,424.5,58.4,0.7
B6,FF,412.8,95.8,0.7
B7,SS,423.1,59.0,0.5
B7,FF,413.0,96.1,0.5
B8,SS,424.7,57.8,0.3
B8,FF,414.3,94.7,0.3
B9,SS,423.4,53.7,0.9
B9,FF,413.5,92.3,1.1
Avalid,SS,353.8,112.9,
Avalid,FF,380.8,123.1,
Bvalid,SS,378.2,93.7,
Bvalid,FF,392.5,113.3,
