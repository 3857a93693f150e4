lane,corner,setup_slack_ps,hold_slack_ps,clock_spread_ps
A0,SS,424.2,54.9,1.3
A0,FF,413.8,92.3,1.5
A1,SS,421.2,58.7,0.3
A1,FF,411.5,94.8,0.3
A2,SS,422.3,58.4,0.6
A2,FF,412.9,95.1,0.6
A3,SS,419.8,60.2,0.7
A3,FF,410.6,96.5,0.7
A4,SS,422.8,61.7,0.8
A4,FF,411.5,98.2,0.8
A5,SS,418.5,63.9,0.5
A5,FF,408.4,99.5,0.5
A6,SS,423.4,61.7,0.3
A6,FF,412.7,97.1,0.3
A7,SS,424.4,58.9,0.4
A7,FF,414.0,94.9,0.4
A8,SS,423.0,56.1,0.3
A8,FF,412.8,93.4,0.3
A9,SS,424.1,53.5,1.3
A9,FF,415.1,91.1,1.5
B0,SS,422.6,47.6,1.1
B0,FF,414.8,86.8,1.3
B1,SS,422.9,53.4,0.4
B1,FF,413.7,91.0,0.4
B2,SS,412.8,55.9,0.2
B2,FF,408.0,93.7,0.2
B3,SS,413.6,59.6,0.3
B3,FF,408.0,96.7,0.3
B4,SS,418.6,57.0,0.3
B4,FF,408.8,97.3,0.3
B5,SS,421.0,60.8,0.6
B5,FF,409.2,98.8,0.6
B6,SS,420.9,56.1,0.7
B6,FF,410.0,95.6,0.7
B7,SS,423.3,55.6,1.1
B7,FF,412.1,93.6,1.1
B8,SS,426.4,54.7,0.6
B8,FF,414.0,93.1,0.6
B9,SS,433.4,52.3,1.2
B9,FF,419.5,90.5,1.3
Avalid,SS,335.4,125.3,
Avalid,FF,371.3,130.6,
Bvalid,SS,379.3,95.1,
Bvalid,FF,391.6,114.6,
