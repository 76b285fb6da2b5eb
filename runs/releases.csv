release,commit,run,revision,level,gds_sha256
1.0,292123018153cbb1806ba863cc35c715589ccd2d,033,base,sync_chain,b5fab244a75851089de432ea156b0a9826ff9d6f784044e2e47b2771899c8948
1.0,292123018153cbb1806ba863cc35c715589ccd2d,033,base,prutah_sync,13e26f7283695aac286e05d2097e72ca9c1f427956710d799ec3a0fd45fe80bc
1.0,292123018153cbb1806ba863cc35c715589ccd2d,033,eco,sync_chain,954ad966506f356fd1bca9a713f64287d6ba7c6b6116ebb52e535526e0895c99
1.0,292123018153cbb1806ba863cc35c715589ccd2d,033,eco,prutah_sync,eb62315252a0fa0f97cad8ee687de87a04dc106d52734c03f1cd32d660d21158
1.1,3aac6616c2f02cd0f6797d878240c4a849dd5607,036,base,sync_chain,130dad8b5663157bbac60b407653f50d08b80363331747878ed184201f7a03ea
1.1,3aac6616c2f02cd0f6797d878240c4a849dd5607,036,base,prutah_sync,6ed3e71fd96b330e1ef838250a879b7c16087c3520c37197bdbbfb8fae260091
1.1,3aac6616c2f02cd0f6797d878240c4a849dd5607,036,eco,sync_chain,a53002c68c43baa9dcc979870d8e921e20fc1faf2948f1fafbf65d7e6a1325c4
1.1,3aac6616c2f02cd0f6797d878240c4a849dd5607,036,eco,prutah_sync,bd764678aa81c8b5b2de391641335299480ad96bf622cfcc66ec2a655facf325
1.2,df458e5b4dbaa0e5b93205c425fc2c29c92ebed5,038,base,sync_chain,b171f0422e6166804b7578148b13e46b3abd535fbbf761c6323a91aeda5b07a5
1.2,df458e5b4dbaa0e5b93205c425fc2c29c92ebed5,038,base,prutah_sync,6264056e34317cddaeaf5e628632930c6d2b1e8d584ad1169f05b891ece2ba6f
1.2,df458e5b4dbaa0e5b93205c425fc2c29c92ebed5,038,eco,sync_chain,1c9528e7d8d579d30bff7a9338684428d6aa8577207be85e2e1b16ae03695a6a
1.2,df458e5b4dbaa0e5b93205c425fc2c29c92ebed5,038,eco,prutah_sync,a6b54470d95aa5d0f9a95bc29c069eadc299cd77841efae4bd76fcea46636472
1.3,d8925724cef82dbe17b77a19d7e5f1be0f63f5fa,042,base,sync_chain,79e1700c3fdec2ef48fccb67f713d51a9d77c864a6490b6698c7dce29e979122
1.3,d8925724cef82dbe17b77a19d7e5f1be0f63f5fa,042,base,prutah_sync,194ae79a9a95472e09eddcd61f5ef18966a40678df26fb1b191d6167a8b70df8
1.3,d8925724cef82dbe17b77a19d7e5f1be0f63f5fa,042,eco,sync_chain,5287dd0ef6ebe14e5a4549aafa1cfe41f54f0b03d7b1cc85fe8289a9130240d9
1.3,d8925724cef82dbe17b77a19d7e5f1be0f63f5fa,042,eco,prutah_sync,935efe870d19f25ac7f7af36b46352fdcbde5ccffbc2d36ccbc5039953247bb9
1.4,60ec05b1755e661f278584d97f374c01685ad298,043,base,sync_chain,79e1700c3fdec2ef48fccb67f713d51a9d77c864a6490b6698c7dce29e979122
1.4,60ec05b1755e661f278584d97f374c01685ad298,043,base,prutah_sync,35f41264c51f3c559b82dd376024e5a0e5b658f15bac50e236e9037d197126f0
1.4,60ec05b1755e661f278584d97f374c01685ad298,043,eco,sync_chain,5287dd0ef6ebe14e5a4549aafa1cfe41f54f0b03d7b1cc85fe8289a9130240d9
1.4,60ec05b1755e661f278584d97f374c01685ad298,043,eco,prutah_sync,6b930594d549602fb062f878db14c3ec892fc312b4b950038b04c4089c1926e0
