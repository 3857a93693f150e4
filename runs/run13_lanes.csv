lane,corner,setup_slack_ps,hold_slack_ps,clock_spread_ps
A0,SS,424.5,56.4,0.8
A0,FF,414.5,93.0,0.9
A1,SS,427.2,58.1,0.3
A1,FF,415.3,94.6,0.3
A2,SS,424.7,59.0,0.3
A2,FF,412.5,95.9,0.4
A3,SS,422.0,60.4,0.2
A3,FF,411.6,96.9,0.2
A4,SS,421.7,60.9,0.7
A4,FF,410.9,98.1,0.7
A5,SS,421.8,63.7,0.3
A5,FF,411.0,99.6,0.4
A6,SS,420.4,60.9,0.2
A6,FF,411.0,97.1,0.3
A7,SS,422.8,58.9,0.7
A7,FF,412.9,95.4,0.7
A8,SS,423.5,58.7,0.3
A8,FF,413.5,95.0,0.3
A9,SS,421.3,53.9,0.7
A9,FF,412.5,91.5,0.7
B0,SS,425.9,55.4,0.9
B0,FF,415.7,92.0,1.0
B1,SS,419.1,59.2,0.2
B1,FF,411.7,94.6,0.2
B2,SS,420.8,59.7,0.3
B2,FF,411.1,95.6,0.3
B3,SS,419.7,59.8,0.3
B3,FF,410.8,96.4,0.3
B4,SS,417.4,62.4,0.4
B4,FF,408.6,99.1,0.4
B5,SS,422.3,62.0,0.4
B5,FF,411.3,98.6,0.4
B6,SS,421.8,60.5,0.7
B6,FF,410.9,96.7,0.7
B7,SS,421.1,59.3,0.6
B7,FF,411.8,95.9,0.7
B8,SS,424.2,59.4,0.4
B8,FF,414.2,95.2,0.4
B9,SS,423.5,54.9,1.1
B9,FF,414.2,91.8,1.2
Avalid,SS,351.5,116.1,
Avalid,FF,379.5,124.7,
Bvalid,SS,376.4,96.0,
Bvalid,FF,391.5,114.4,
