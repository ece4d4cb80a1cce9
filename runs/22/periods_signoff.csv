simulator,design,period_ns,plusargs,verdict,note
signoff,ldec_tile,0.8,+test=clusters,PASS,
signoff,ldec_tile,0.8,+test=decode,PASS,
signoff,ldec_tile,0.8,+test=decode +seed=2,PASS,
signoff,ldec_tile,0.8,+test=dense,PASS,
signoff,ldec_tile,0.8,+test=latency,PASS,
signoff,ldec_tile,0.8,+test=long,PASS,
signoff,ldec_tile,0.8,+test=protocol,PASS,
signoff,ldec_tile,0.8,+test=random,PASS,
signoff,ldec_tile,0.8,+test=random +seed=3,PASS,
signoff,ldec_tile,0.8,+test=registers,PASS,
signoff,ldec_tile,0.8,+test=resets,PASS,
signoff,ldec_tile,0.8,+test=workload,PASS,
signoff,ldec_tile,0.9,+test=clusters,PASS,
signoff,ldec_tile,0.9,+test=decode,PASS,
signoff,ldec_tile,0.9,+test=decode +seed=2,PASS,
signoff,ldec_tile,0.9,+test=dense,PASS,
signoff,ldec_tile,0.9,+test=latency,PASS,
signoff,ldec_tile,0.9,+test=long,PASS,
signoff,ldec_tile,0.9,+test=protocol,PASS,
signoff,ldec_tile,0.9,+test=random,PASS,
signoff,ldec_tile,0.9,+test=random +seed=3,PASS,
signoff,ldec_tile,0.9,+test=registers,PASS,
signoff,ldec_tile,0.9,+test=resets,PASS,
signoff,ldec_tile,0.9,+test=workload,PASS,
signoff,ldec_tile,1,+test=clusters,PASS,
signoff,ldec_tile,1,+test=decode,PASS,
signoff,ldec_tile,1,+test=decode +seed=2,PASS,
signoff,ldec_tile,1,+test=dense,PASS,
signoff,ldec_tile,1,+test=latency,PASS,
signoff,ldec_tile,1,+test=long,PASS,
signoff,ldec_tile,1,+test=protocol,PASS,
signoff,ldec_tile,1,+test=random,PASS,
signoff,ldec_tile,1,+test=random +seed=3,PASS,
signoff,ldec_tile,1,+test=registers,PASS,
signoff,ldec_tile,1,+test=resets,PASS,
signoff,ldec_tile,1,+test=workload,PASS,
signoff,ldec_tile,1.1,+test=clusters,PASS,
signoff,ldec_tile,1.1,+test=decode,PASS,
signoff,ldec_tile,1.1,+test=decode +seed=2,PASS,
signoff,ldec_tile,1.1,+test=dense,PASS,
signoff,ldec_tile,1.1,+test=latency,PASS,
signoff,ldec_tile,1.1,+test=long,PASS,
signoff,ldec_tile,1.1,+test=protocol,PASS,
signoff,ldec_tile,1.1,+test=random,PASS,
signoff,ldec_tile,1.1,+test=random +seed=3,PASS,
signoff,ldec_tile,1.1,+test=registers,PASS,
signoff,ldec_tile,1.1,+test=resets,PASS,
signoff,ldec_tile,1.1,+test=workload,PASS,
signoff,ldec_tile,1.142,+test=clusters,PASS,
signoff,ldec_tile,1.142,+test=decode,PASS,
signoff,ldec_tile,1.142,+test=decode +seed=2,PASS,
signoff,ldec_tile,1.142,+test=dense,PASS,
signoff,ldec_tile,1.142,+test=latency,PASS,
signoff,ldec_tile,1.142,+test=long,PASS,
signoff,ldec_tile,1.142,+test=protocol,PASS,
signoff,ldec_tile,1.142,+test=random,PASS,
signoff,ldec_tile,1.142,+test=random +seed=3,PASS,
signoff,ldec_tile,1.142,+test=registers,PASS,
signoff,ldec_tile,1.142,+test=resets,PASS,
signoff,ldec_tile,1.142,+test=workload,PASS,
signoff,ldec_tile,1.2,+test=clusters,PASS,
signoff,ldec_tile,1.2,+test=decode,PASS,
signoff,ldec_tile,1.2,+test=decode +seed=2,PASS,
signoff,ldec_tile,1.2,+test=dense,PASS,
signoff,ldec_tile,1.2,+test=latency,PASS,
signoff,ldec_tile,1.2,+test=long,PASS,
signoff,ldec_tile,1.2,+test=protocol,PASS,
signoff,ldec_tile,1.2,+test=random,PASS,
signoff,ldec_tile,1.2,+test=random +seed=3,PASS,
signoff,ldec_tile,1.2,+test=registers,PASS,
signoff,ldec_tile,1.2,+test=resets,PASS,
signoff,ldec_tile,1.2,+test=workload,PASS,
signoff,ldec_tile,1.5,+test=clusters,PASS,
signoff,ldec_tile,1.5,+test=decode,PASS,
signoff,ldec_tile,1.5,+test=decode +seed=2,PASS,
signoff,ldec_tile,1.5,+test=dense,PASS,
signoff,ldec_tile,1.5,+test=latency,PASS,
signoff,ldec_tile,1.5,+test=long,PASS,
signoff,ldec_tile,1.5,+test=protocol,PASS,
signoff,ldec_tile,1.5,+test=random,PASS,
signoff,ldec_tile,1.5,+test=random +seed=3,PASS,
signoff,ldec_tile,1.5,+test=registers,PASS,
signoff,ldec_tile,1.5,+test=resets,PASS,
signoff,ldec_tile,1.5,+test=workload,PASS,
signoff,ldec_top,0.8,+test=axi,PASS,
signoff,ldec_top,0.8,+test=crc,PASS,
signoff,ldec_top,0.8,+test=decode,PASS,
signoff,ldec_top,0.8,+test=decode +seed=2,PASS,
signoff,ldec_top,0.8,+test=dense,PASS,
signoff,ldec_top,0.8,+test=latency,PASS,
signoff,ldec_top,0.8,+test=link,PASS,
signoff,ldec_top,0.8,+test=link +seed=3,PASS,
signoff,ldec_top,0.8,+test=patterns,PASS,
signoff,ldec_top,0.8,+test=resets,PASS,
signoff,ldec_top,0.8,+test=tiles,PASS,
signoff,ldec_top,0.8,+test=workload,PASS,
signoff,ldec_top,0.9,+test=axi,PASS,
signoff,ldec_top,0.9,+test=crc,PASS,
signoff,ldec_top,0.9,+test=decode,PASS,
signoff,ldec_top,0.9,+test=decode +seed=2,PASS,
signoff,ldec_top,0.9,+test=dense,PASS,
signoff,ldec_top,0.9,+test=latency,PASS,
signoff,ldec_top,0.9,+test=link,PASS,
signoff,ldec_top,0.9,+test=link +seed=3,PASS,
signoff,ldec_top,0.9,+test=patterns,PASS,
signoff,ldec_top,0.9,+test=resets,PASS,
signoff,ldec_top,0.9,+test=tiles,PASS,
signoff,ldec_top,0.9,+test=workload,PASS,
signoff,ldec_top,1,+test=axi,PASS,
signoff,ldec_top,1,+test=crc,PASS,
signoff,ldec_top,1,+test=decode,PASS,
signoff,ldec_top,1,+test=decode +seed=2,PASS,
signoff,ldec_top,1,+test=dense,PASS,
signoff,ldec_top,1,+test=latency,PASS,
signoff,ldec_top,1,+test=link,PASS,
signoff,ldec_top,1,+test=link +seed=3,PASS,
signoff,ldec_top,1,+test=patterns,PASS,
signoff,ldec_top,1,+test=resets,PASS,
signoff,ldec_top,1,+test=tiles,PASS,
signoff,ldec_top,1,+test=workload,PASS,
signoff,ldec_top,1.1,+test=axi,PASS,
signoff,ldec_top,1.1,+test=crc,PASS,
signoff,ldec_top,1.1,+test=decode,PASS,
signoff,ldec_top,1.1,+test=decode +seed=2,PASS,
signoff,ldec_top,1.1,+test=dense,PASS,
signoff,ldec_top,1.1,+test=latency,PASS,
signoff,ldec_top,1.1,+test=link,PASS,
signoff,ldec_top,1.1,+test=link +seed=3,PASS,
signoff,ldec_top,1.1,+test=patterns,PASS,
signoff,ldec_top,1.1,+test=resets,PASS,
signoff,ldec_top,1.1,+test=tiles,PASS,
signoff,ldec_top,1.1,+test=workload,PASS,
signoff,ldec_top,1.142,+test=axi,PASS,
signoff,ldec_top,1.142,+test=crc,PASS,
signoff,ldec_top,1.142,+test=decode,PASS,
signoff,ldec_top,1.142,+test=decode +seed=2,PASS,
signoff,ldec_top,1.142,+test=dense,PASS,
signoff,ldec_top,1.142,+test=latency,PASS,
signoff,ldec_top,1.142,+test=link,PASS,
signoff,ldec_top,1.142,+test=link +seed=3,PASS,
signoff,ldec_top,1.142,+test=patterns,PASS,
signoff,ldec_top,1.142,+test=resets,PASS,
signoff,ldec_top,1.142,+test=tiles,PASS,
signoff,ldec_top,1.142,+test=workload,PASS,
signoff,ldec_top,1.2,+test=axi,PASS,
signoff,ldec_top,1.2,+test=crc,PASS,
signoff,ldec_top,1.2,+test=decode,PASS,
signoff,ldec_top,1.2,+test=decode +seed=2,PASS,
signoff,ldec_top,1.2,+test=dense,PASS,
signoff,ldec_top,1.2,+test=latency,PASS,
signoff,ldec_top,1.2,+test=link,PASS,
signoff,ldec_top,1.2,+test=link +seed=3,PASS,
signoff,ldec_top,1.2,+test=patterns,PASS,
signoff,ldec_top,1.2,+test=resets,PASS,
signoff,ldec_top,1.2,+test=tiles,PASS,
signoff,ldec_top,1.2,+test=workload,PASS,
signoff,ldec_top,1.5,+test=axi,PASS,
signoff,ldec_top,1.5,+test=crc,PASS,
signoff,ldec_top,1.5,+test=decode,PASS,
signoff,ldec_top,1.5,+test=decode +seed=2,PASS,
signoff,ldec_top,1.5,+test=dense,PASS,
signoff,ldec_top,1.5,+test=latency,PASS,
signoff,ldec_top,1.5,+test=link,PASS,
signoff,ldec_top,1.5,+test=link +seed=3,PASS,
signoff,ldec_top,1.5,+test=patterns,PASS,
signoff,ldec_top,1.5,+test=resets,PASS,
signoff,ldec_top,1.5,+test=tiles,PASS,
signoff,ldec_top,1.5,+test=workload,PASS,
