lane,corner,setup_slack_ps,hold_slack_ps,clock_spread_ps
A0,SS,426.9,55.7,0.7
A0,FF,414.5,93.0,0.8
A1,SS,421.5,54.4,0.4
A1,FF,411.0,93.5,0.4
A2,SS,425.0,58.0,0.3
A2,FF,413.6,95.5,0.3
A3,SS,422.1,57.9,0.7
A3,FF,411.0,96.2,0.7
A4,SS,423.1,59.9,0.5
A4,FF,411.4,97.7,0.5
A5,SS,423.0,59.1,0.3
A5,FF,410.2,97.7,0.3
A6,SS,420.7,57.8,1.0
A6,FF,410.0,95.9,1.0
A7,SS,427.6,53.7,0.6
A7,FF,415.3,92.0,0.6
A8,SS,428.5,55.6,0.3
A8,FF,416.9,92.6,0.3
A9,SS,433.8,48.0,0.7
A9,FF,420.1,88.4,0.8
B0,SS,427.4,48.2,1.1
B0,FF,416.1,88.6,1.2
B1,SS,423.9,52.1,0.3
B1,FF,413.2,91.7,0.3
B2,SS,423.2,54.1,0.2
B2,FF,412.1,93.1,0.2
B3,SS,421.4,58.8,0.3
B3,FF,410.9,96.7,0.3
B4,SS,422.0,55.2,0.3
B4,FF,410.7,95.6,0.3
B5,SS,425.8,56.6,0.4
B5,FF,412.3,96.0,0.4
B6,SS,426.8,54.4,0.6
B6,FF,414.7,93.4,0.6
B7,SS,429.7,53.3,0.5
B7,FF,416.6,92.4,0.5
B8,SS,428.4,50.4,0.3
B8,FF,415.5,90.0,0.3
B9,SS,431.7,46.2,1.2
B9,FF,418.1,87.3,1.4
Avalid,SS,361.5,107.2,
Avalid,FF,384.3,120.4,
Bvalid,SS,386.9,84.9,
Bvalid,FF,396.5,109.7,
