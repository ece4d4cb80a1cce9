simulator,design,period_ns,plusargs,verdict,note
project,ldec_tile,0.8,+test=clusters,PASS,inputs equal the other bench's (1958 changes)
project,ldec_tile,0.8,+test=decode,PASS,inputs equal the other bench's (1583 changes)
project,ldec_tile,0.8,+test=decode +seed=2,PASS,inputs equal the other bench's (1607 changes)
project,ldec_tile,0.8,+test=dense,PASS,inputs equal the other bench's (1238 changes)
project,ldec_tile,0.8,+test=latency,PASS,inputs equal the other bench's (753 changes)
project,ldec_tile,0.8,+test=long,PASS,inputs equal the other bench's (356 changes)
project,ldec_tile,0.8,+test=protocol,PASS,inputs equal the other bench's (1357 changes)
project,ldec_tile,0.8,+test=random,PASS,inputs equal the other bench's (1035 changes)
project,ldec_tile,0.8,+test=random +seed=3,PASS,inputs equal the other bench's (1078 changes)
project,ldec_tile,0.8,+test=registers,PASS,inputs equal the other bench's (188 changes)
project,ldec_tile,0.8,+test=resets,PASS,inputs equal the other bench's (553 changes)
project,ldec_tile,0.8,+test=workload,PASS,inputs equal the other bench's (554 changes)
project,ldec_tile,0.9,+test=clusters,PASS,inputs equal the other bench's (1958 changes)
project,ldec_tile,0.9,+test=decode,PASS,inputs equal the other bench's (1583 changes)
project,ldec_tile,0.9,+test=decode +seed=2,PASS,inputs equal the other bench's (1607 changes)
project,ldec_tile,0.9,+test=dense,PASS,inputs equal the other bench's (1238 changes)
project,ldec_tile,0.9,+test=latency,PASS,inputs equal the other bench's (753 changes)
project,ldec_tile,0.9,+test=long,PASS,inputs equal the other bench's (356 changes)
project,ldec_tile,0.9,+test=protocol,PASS,inputs equal the other bench's (1357 changes)
project,ldec_tile,0.9,+test=random,PASS,inputs equal the other bench's (1035 changes)
project,ldec_tile,0.9,+test=random +seed=3,PASS,inputs equal the other bench's (1078 changes)
project,ldec_tile,0.9,+test=registers,PASS,inputs equal the other bench's (188 changes)
project,ldec_tile,0.9,+test=resets,PASS,inputs equal the other bench's (553 changes)
project,ldec_tile,0.9,+test=workload,PASS,inputs equal the other bench's (554 changes)
project,ldec_tile,1,+test=clusters,PASS,inputs equal the other bench's (1958 changes)
project,ldec_tile,1,+test=decode,PASS,inputs equal the other bench's (1583 changes)
project,ldec_tile,1,+test=decode +seed=2,PASS,inputs equal the other bench's (1607 changes)
project,ldec_tile,1,+test=dense,PASS,inputs equal the other bench's (1238 changes)
project,ldec_tile,1,+test=latency,PASS,inputs equal the other bench's (753 changes)
project,ldec_tile,1,+test=long,PASS,inputs equal the other bench's (356 changes)
project,ldec_tile,1,+test=protocol,PASS,inputs equal the other bench's (1357 changes)
project,ldec_tile,1,+test=random,PASS,inputs equal the other bench's (1035 changes)
project,ldec_tile,1,+test=random +seed=3,PASS,inputs equal the other bench's (1078 changes)
project,ldec_tile,1,+test=registers,PASS,inputs equal the other bench's (188 changes)
project,ldec_tile,1,+test=resets,PASS,inputs equal the other bench's (553 changes)
project,ldec_tile,1,+test=workload,PASS,inputs equal the other bench's (554 changes)
project,ldec_tile,1.1,+test=clusters,PASS,inputs equal the other bench's (1958 changes)
project,ldec_tile,1.1,+test=decode,PASS,inputs equal the other bench's (1583 changes)
project,ldec_tile,1.1,+test=decode +seed=2,PASS,inputs equal the other bench's (1607 changes)
project,ldec_tile,1.1,+test=dense,PASS,inputs equal the other bench's (1238 changes)
project,ldec_tile,1.1,+test=latency,PASS,inputs equal the other bench's (753 changes)
project,ldec_tile,1.1,+test=long,PASS,inputs equal the other bench's (356 changes)
project,ldec_tile,1.1,+test=protocol,PASS,inputs equal the other bench's (1357 changes)
project,ldec_tile,1.1,+test=random,PASS,inputs equal the other bench's (1035 changes)
project,ldec_tile,1.1,+test=random +seed=3,PASS,inputs equal the other bench's (1078 changes)
project,ldec_tile,1.1,+test=registers,PASS,inputs equal the other bench's (188 changes)
project,ldec_tile,1.1,+test=resets,PASS,inputs equal the other bench's (553 changes)
project,ldec_tile,1.1,+test=workload,PASS,inputs equal the other bench's (554 changes)
project,ldec_tile,1.142,+test=clusters,PASS,inputs equal the other bench's (1958 changes)
project,ldec_tile,1.142,+test=decode,PASS,inputs equal the other bench's (1583 changes)
project,ldec_tile,1.142,+test=decode +seed=2,PASS,inputs equal the other bench's (1607 changes)
project,ldec_tile,1.142,+test=dense,PASS,inputs equal the other bench's (1238 changes)
project,ldec_tile,1.142,+test=latency,PASS,inputs equal the other bench's (753 changes)
project,ldec_tile,1.142,+test=long,PASS,inputs equal the other bench's (356 changes)
project,ldec_tile,1.142,+test=protocol,PASS,inputs equal the other bench's (1357 changes)
project,ldec_tile,1.142,+test=random,PASS,inputs equal the other bench's (1035 changes)
project,ldec_tile,1.142,+test=random +seed=3,PASS,inputs equal the other bench's (1078 changes)
project,ldec_tile,1.142,+test=registers,PASS,inputs equal the other bench's (188 changes)
project,ldec_tile,1.142,+test=resets,PASS,inputs equal the other bench's (553 changes)
project,ldec_tile,1.142,+test=workload,PASS,inputs equal the other bench's (554 changes)
project,ldec_tile,1.2,+test=clusters,PASS,inputs equal the other bench's (1958 changes)
project,ldec_tile,1.2,+test=decode,PASS,inputs equal the other bench's (1583 changes)
project,ldec_tile,1.2,+test=decode +seed=2,PASS,inputs equal the other bench's (1607 changes)
project,ldec_tile,1.2,+test=dense,PASS,inputs equal the other bench's (1238 changes)
project,ldec_tile,1.2,+test=latency,PASS,inputs equal the other bench's (753 changes)
project,ldec_tile,1.2,+test=long,PASS,inputs equal the other bench's (356 changes)
project,ldec_tile,1.2,+test=protocol,PASS,inputs equal the other bench's (1357 changes)
project,ldec_tile,1.2,+test=random,PASS,inputs equal the other bench's (1035 changes)
project,ldec_tile,1.2,+test=random +seed=3,PASS,inputs equal the other bench's (1078 changes)
project,ldec_tile,1.2,+test=registers,PASS,inputs equal the other bench's (188 changes)
project,ldec_tile,1.2,+test=resets,PASS,inputs equal the other bench's (553 changes)
project,ldec_tile,1.2,+test=workload,PASS,inputs equal the other bench's (554 changes)
project,ldec_tile,1.5,+test=clusters,PASS,inputs equal the other bench's (1958 changes)
project,ldec_tile,1.5,+test=decode,PASS,inputs equal the other bench's (1583 changes)
project,ldec_tile,1.5,+test=decode +seed=2,PASS,inputs equal the other bench's (1607 changes)
project,ldec_tile,1.5,+test=dense,PASS,inputs equal the other bench's (1238 changes)
project,ldec_tile,1.5,+test=latency,PASS,inputs equal the other bench's (753 changes)
project,ldec_tile,1.5,+test=long,PASS,inputs equal the other bench's (356 changes)
project,ldec_tile,1.5,+test=protocol,PASS,inputs equal the other bench's (1357 changes)
project,ldec_tile,1.5,+test=random,PASS,inputs equal the other bench's (1035 changes)
project,ldec_tile,1.5,+test=random +seed=3,PASS,inputs equal the other bench's (1078 changes)
project,ldec_tile,1.5,+test=registers,PASS,inputs equal the other bench's (188 changes)
project,ldec_tile,1.5,+test=resets,PASS,inputs equal the other bench's (553 changes)
project,ldec_tile,1.5,+test=workload,PASS,inputs equal the other bench's (554 changes)
project,ldec_tile@against,0.8,+test=clusters,PASS,
project,ldec_tile@against,0.8,+test=decode,PASS,
project,ldec_tile@against,0.8,+test=decode +seed=2,PASS,
project,ldec_tile@against,0.8,+test=dense,PASS,
project,ldec_tile@against,0.8,+test=latency,PASS,
project,ldec_tile@against,0.8,+test=long,PASS,
project,ldec_tile@against,0.8,+test=protocol,PASS,
project,ldec_tile@against,0.8,+test=random,PASS,
project,ldec_tile@against,0.8,+test=random +seed=3,PASS,
project,ldec_tile@against,0.8,+test=registers,PASS,
project,ldec_tile@against,0.8,+test=resets,PASS,
project,ldec_tile@against,0.8,+test=workload,PASS,
project,ldec_tile@against,0.9,+test=clusters,PASS,
project,ldec_tile@against,0.9,+test=decode,PASS,
project,ldec_tile@against,0.9,+test=decode +seed=2,PASS,
project,ldec_tile@against,0.9,+test=dense,PASS,
project,ldec_tile@against,0.9,+test=latency,PASS,
project,ldec_tile@against,0.9,+test=long,PASS,
project,ldec_tile@against,0.9,+test=protocol,PASS,
project,ldec_tile@against,0.9,+test=random,PASS,
project,ldec_tile@against,0.9,+test=random +seed=3,PASS,
project,ldec_tile@against,0.9,+test=registers,PASS,
project,ldec_tile@against,0.9,+test=resets,PASS,
project,ldec_tile@against,0.9,+test=workload,PASS,
project,ldec_tile@against,1,+test=clusters,PASS,
project,ldec_tile@against,1,+test=decode,PASS,
project,ldec_tile@against,1,+test=decode +seed=2,PASS,
project,ldec_tile@against,1,+test=dense,PASS,
project,ldec_tile@against,1,+test=latency,PASS,
project,ldec_tile@against,1,+test=long,PASS,
project,ldec_tile@against,1,+test=protocol,PASS,
project,ldec_tile@against,1,+test=random,PASS,
project,ldec_tile@against,1,+test=random +seed=3,PASS,
project,ldec_tile@against,1,+test=registers,PASS,
project,ldec_tile@against,1,+test=resets,PASS,
project,ldec_tile@against,1,+test=workload,PASS,
project,ldec_tile@against,1.1,+test=clusters,PASS,
project,ldec_tile@against,1.1,+test=decode,PASS,
project,ldec_tile@against,1.1,+test=decode +seed=2,PASS,
project,ldec_tile@against,1.1,+test=dense,PASS,
project,ldec_tile@against,1.1,+test=latency,PASS,
project,ldec_tile@against,1.1,+test=long,PASS,
project,ldec_tile@against,1.1,+test=protocol,PASS,
project,ldec_tile@against,1.1,+test=random,PASS,
project,ldec_tile@against,1.1,+test=random +seed=3,PASS,
project,ldec_tile@against,1.1,+test=registers,PASS,
project,ldec_tile@against,1.1,+test=resets,PASS,
project,ldec_tile@against,1.1,+test=workload,PASS,
project,ldec_tile@against,1.142,+test=clusters,PASS,
project,ldec_tile@against,1.142,+test=decode,PASS,
project,ldec_tile@against,1.142,+test=decode +seed=2,PASS,
project,ldec_tile@against,1.142,+test=dense,PASS,
project,ldec_tile@against,1.142,+test=latency,PASS,
project,ldec_tile@against,1.142,+test=long,PASS,
project,ldec_tile@against,1.142,+test=protocol,PASS,
project,ldec_tile@against,1.142,+test=random,PASS,
project,ldec_tile@against,1.142,+test=random +seed=3,PASS,
project,ldec_tile@against,1.142,+test=registers,PASS,
project,ldec_tile@against,1.142,+test=resets,PASS,
project,ldec_tile@against,1.142,+test=workload,PASS,
project,ldec_tile@against,1.2,+test=clusters,PASS,
project,ldec_tile@against,1.2,+test=decode,PASS,
project,ldec_tile@against,1.2,+test=decode +seed=2,PASS,
project,ldec_tile@against,1.2,+test=dense,PASS,
project,ldec_tile@against,1.2,+test=latency,PASS,
project,ldec_tile@against,1.2,+test=long,PASS,
project,ldec_tile@against,1.2,+test=protocol,PASS,
project,ldec_tile@against,1.2,+test=random,PASS,
project,ldec_tile@against,1.2,+test=random +seed=3,PASS,
project,ldec_tile@against,1.2,+test=registers,PASS,
project,ldec_tile@against,1.2,+test=resets,PASS,
project,ldec_tile@against,1.2,+test=workload,PASS,
project,ldec_tile@against,1.5,+test=clusters,PASS,
project,ldec_tile@against,1.5,+test=decode,PASS,
project,ldec_tile@against,1.5,+test=decode +seed=2,PASS,
project,ldec_tile@against,1.5,+test=dense,PASS,
project,ldec_tile@against,1.5,+test=latency,PASS,
project,ldec_tile@against,1.5,+test=long,PASS,
project,ldec_tile@against,1.5,+test=protocol,PASS,
project,ldec_tile@against,1.5,+test=random,PASS,
project,ldec_tile@against,1.5,+test=random +seed=3,PASS,
project,ldec_tile@against,1.5,+test=registers,PASS,
project,ldec_tile@against,1.5,+test=resets,PASS,
project,ldec_tile@against,1.5,+test=workload,PASS,
project,ldec_top,0.8,+test=axi,PASS,
project,ldec_top,0.8,+test=crc,PASS,
project,ldec_top,0.8,+test=decode,PASS,
project,ldec_top,0.8,+test=decode +seed=2,PASS,
project,ldec_top,0.8,+test=dense,PASS,
project,ldec_top,0.8,+test=latency,PASS,
project,ldec_top,0.8,+test=link,PASS,
project,ldec_top,0.8,+test=link +seed=3,PASS,
project,ldec_top,0.8,+test=patterns,PASS,
project,ldec_top,0.8,+test=resets,PASS,
project,ldec_top,0.8,+test=tiles,PASS,
project,ldec_top,0.8,+test=workload,PASS,
project,ldec_top,0.9,+test=axi,PASS,
project,ldec_top,0.9,+test=crc,PASS,
project,ldec_top,0.9,+test=decode,PASS,
project,ldec_top,0.9,+test=decode +seed=2,PASS,
project,ldec_top,0.9,+test=dense,PASS,
project,ldec_top,0.9,+test=latency,PASS,
project,ldec_top,0.9,+test=link,PASS,
project,ldec_top,0.9,+test=link +seed=3,PASS,
project,ldec_top,0.9,+test=patterns,PASS,
project,ldec_top,0.9,+test=resets,PASS,
project,ldec_top,0.9,+test=tiles,PASS,
project,ldec_top,0.9,+test=workload,PASS,
project,ldec_top,1,+test=axi,PASS,
project,ldec_top,1,+test=crc,PASS,
project,ldec_top,1,+test=decode,PASS,
project,ldec_top,1,+test=decode +seed=2,PASS,
project,ldec_top,1,+test=dense,PASS,
project,ldec_top,1,+test=latency,PASS,
project,ldec_top,1,+test=link,PASS,
project,ldec_top,1,+test=link +seed=3,PASS,
project,ldec_top,1,+test=patterns,PASS,
project,ldec_top,1,+test=resets,PASS,
project,ldec_top,1,+test=tiles,PASS,
project,ldec_top,1,+test=workload,PASS,
project,ldec_top,1.1,+test=axi,PASS,
project,ldec_top,1.1,+test=crc,PASS,
project,ldec_top,1.1,+test=decode,PASS,
project,ldec_top,1.1,+test=decode +seed=2,PASS,
project,ldec_top,1.1,+test=dense,PASS,
project,ldec_top,1.1,+test=latency,PASS,
project,ldec_top,1.1,+test=link,PASS,
project,ldec_top,1.1,+test=link +seed=3,PASS,
project,ldec_top,1.1,+test=patterns,PASS,
project,ldec_top,1.1,+test=resets,PASS,
project,ldec_top,1.1,+test=tiles,PASS,
project,ldec_top,1.1,+test=workload,PASS,
project,ldec_top,1.142,+test=axi,PASS,
project,ldec_top,1.142,+test=crc,PASS,
project,ldec_top,1.142,+test=decode,PASS,
project,ldec_top,1.142,+test=decode +seed=2,PASS,
project,ldec_top,1.142,+test=dense,PASS,
project,ldec_top,1.142,+test=latency,PASS,
project,ldec_top,1.142,+test=link,PASS,
project,ldec_top,1.142,+test=link +seed=3,PASS,
project,ldec_top,1.142,+test=patterns,PASS,
project,ldec_top,1.142,+test=resets,PASS,
project,ldec_top,1.142,+test=tiles,PASS,
project,ldec_top,1.142,+test=workload,PASS,
project,ldec_top,1.2,+test=axi,PASS,
project,ldec_top,1.2,+test=crc,PASS,
project,ldec_top,1.2,+test=decode,PASS,
project,ldec_top,1.2,+test=decode +seed=2,PASS,
project,ldec_top,1.2,+test=dense,PASS,
project,ldec_top,1.2,+test=latency,PASS,
project,ldec_top,1.2,+test=link,PASS,
project,ldec_top,1.2,+test=link +seed=3,PASS,
project,ldec_top,1.2,+test=patterns,PASS,
project,ldec_top,1.2,+test=resets,PASS,
project,ldec_top,1.2,+test=tiles,PASS,
project,ldec_top,1.2,+test=workload,PASS,
project,ldec_top,1.5,+test=axi,PASS,
project,ldec_top,1.5,+test=crc,PASS,
project,ldec_top,1.5,+test=decode,PASS,
project,ldec_top,1.5,+test=decode +seed=2,PASS,
project,ldec_top,1.5,+test=dense,PASS,
project,ldec_top,1.5,+test=latency,PASS,
project,ldec_top,1.5,+test=link,PASS,
project,ldec_top,1.5,+test=link +seed=3,PASS,
project,ldec_top,1.5,+test=patterns,PASS,
project,ldec_top,1.5,+test=resets,PASS,
project,ldec_top,1.5,+test=tiles,PASS,
project,ldec_top,1.5,+test=workload,PASS,
