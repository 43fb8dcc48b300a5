/^    - fanout3 /d
s/^COMPONENTS 42 ;$/COMPONENTS 41 ;/
