lane,corner,setup_slack_ps,hold_slack_ps,clock_spread_ps
A0,SS,432.3,53.3,0.8
A0,FF,417.8,91.9,0.9
A1,SS,429.7,54.4,0.4
A1,FF,416.5,92.8,0.4
A2,SS,425.8,55.9,0.4
A2,FF,414.3,94.2,0.4
A3,SS,426.0,57.1,0.5
A3,FF,414.0,95.4,0.5
A4,SS,422.5,58.7,0.5
A4,FF,411.1,97.4,0.5
A5,SS,423.5,59.1,0.3
A5,FF,411.6,97.5,0.3
A6,SS,425.4,55.6,1.0
A6,FF,413.5,94.1,1.0
A7,SS,427.0,55.4,0.7
A7,FF,415.4,93.0,0.7
A8,SS,429.7,53.4,0.5
A8,FF,417.2,91.5,0.5
A9,SS,429.4,49.4,0.9
A9,FF,418.0,88.3,1.0
B0,SS,427.5,48.9,1.9
B0,FF,417.0,88.2,2.1
B1,SS,425.5,52.3,0.3
B1,FF,415.5,91.3,0.3
B2,SS,424.1,56.4,0.3
B2,FF,413.5,93.5,0.3
B3,SS,422.2,56.2,0.4
B3,FF,412.2,94.6,0.4
B4,SS,419.8,57.9,0.6
B4,FF,410.0,96.6,0.6
B5,SS,422.0,58.8,0.7
B5,FF,411.2,96.8,0.7
B6,SS,425.5,55.6,0.3
B6,FF,413.7,94.5,0.4
B7,SS,427.0,55.3,1.1
B7,FF,415.3,93.6,1.1
B8,SS,427.3,49.8,0.3
B8,FF,415.3,90.6,0.3
B9,SS,432.6,51.9,0.8
B9,FF,418.9,90.5,0.9
Avalid,SS,354.4,110.2,
Avalid,FF,380.1,123.1,
Bvalid,SS,364.8,102.7,
Bvalid,FF,386.5,118.0,
